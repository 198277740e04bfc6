# ----------------------------------------------------------------------------
# settings_1475.tcl    Layout settings of the 1.475 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Release 1.2's pin positions, so that a chip that took release 1.2 takes
# this layout in the same slot
set pin_table             flow/pins_release12.txt

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

# Port buffers kept from repair, and one delay cell per bus entry bit. The
# scan outputs' buffers stay open to repair.
set keep_port_buffers     1
set free_port_buffers     {scan_out*}
set bus_entry_buffer      BUFx2_ASAP7_75t_R

# Chains keep the flops of one clock gate together.
set scan_group_by_gate    1
set spare_gate_link_penalty 20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set bus_entry_hold_target 16
set bus_entry_delays      {HB4xp67_ASAP7_75t_R 45}

set eco_hold_setup_guard  15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set repair_after_hold     1

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

set power_recovery_slack  40
set power_recovery_floor  10
