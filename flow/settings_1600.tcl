# ----------------------------------------------------------------------------
# settings_1600.tcl    Layout settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------

set func_sdc              constraints/func_1600.sdc

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_table             flow/pins_release12.txt

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

# Port buffers kept from repair, which removed the reset ports' own, and one
# delay cell per bus entry bit. The scan outputs' buffers stay open to repair.
set keep_port_buffers     1
set free_port_buffers     {scan_out*}
set bus_entry_buffer      BUFx2_ASAP7_75t_R

# Chains keep the flops of one clock gate together.
set scan_group_by_gate    1
set spare_gate_link_penalty 20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Release 1.3's buffer list. BUFx4 and BUFx8 alone below the root widened
# the register arrivals and cost 12 to 22 ps of setup (runs 75 and 81). The
# SRAM clocks stay on the register tree, because moving their gates up the
# tree loaded the nets above and clocked the line buffer's own registers up
# to 23 ps late (runs 78 and 79).
#
# The bus stage 1 registers were clocked 7 ps after the mean at FF (run 76),
# so that about 70 bus entry bits needed more delay than one delay cell
# gives. Their gate moves one buffer up, which clocks them about 17 ps
# earlier at SS and 10 ps at FF, inside the 31 ps that registers on port
# paths may stand from the mean.
set sram_clock_lead       0
set clock_lead_gates      {u_bus_pipeline.u_stage1_gate.u_icg}

# Hold at the bus entry needs about 46 ps of data delay at FF, for the
# derates on both clock paths, the pin load range, the uncertainty and the
# hold time. Each bit below the target takes the smallest delay cell that
# fills its deficit, ahead of its RVT port buffer, so that a bit with a long
# wire keeps its setup at SS. The figures are each cell's mean gain in routed
# hold over the estimate at the tree (run 77), less 3 ps.
set bus_entry_hold_target 16
set bus_entry_delays      {HB1xp67_ASAP7_75t_R 5  HB2xp67_ASAP7_75t_R 17
                           HB3xp67_ASAP7_75t_R 29 HB4xp67_ASAP7_75t_R 41}

# Repair after the tree and at global routing aims 10 ps above the release
# 1.3 margins, because the worst setup of the 625 ps layouts moved by 11 ps
# between runs that changed only the bus stage clocks (runs 76 and 77).
set tree_setup_margin     20
set route_setup_margin    25

set hold_margin           8
set eco_hold_margin       8
set eco_hold_setup_guard  15

# Design repair takes the shift mode's hold buffers off the pause
# synchronizer's input, which the functional mode does not time for hold,
# and the ECO puts back one HB4 for each 45 ps of deficit.
set eco_hold_chain_delay  45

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
