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

# SLVT BUFx4 and BUFx8 below the BUFx12 root, which drew 0.18 mW less in the
# sustained window than release 1.2's BUFx12 branches (runs 67 and 68), and
# the SRAM clocks one buffer ahead of the registers, which took 167 delay
# cells off the SRAM inputs (runs 70 and 71). Gate copies and larger trunk cells
# shortened the tree by up to 41 ps at SS, for 1.5 to 2.2 mW more.
set clock_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_clock_lead       1

set bus_entry_hold_target 16
set bus_entry_delays      {HB4xp67_ASAP7_75t_R 45}

# Hold is repaired to 8 ps and the hold ECO mends the rest at 8 ps, against
# the target of 5 ps and sign-off's reading about 1.3 ps below the flow's.
set hold_margin           8
set eco_hold_margin       8
set eco_hold_setup_guard  15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set repair_after_hold     1

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The floor keeps 5 ps above the setup target of 10 ps.
set power_recovery_slack  40
set power_recovery_floor  15
