# ----------------------------------------------------------------------------
# settings_compact.tcl    Layout settings of the compact derivative
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core twice as wide as tall, the largest on whole sites and rows whose die
# stays within 30,000 um2
set core_utilization      0.70
set core_width            238.140
set core_height           119.07

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin channels keep their release 1.2 width, because the trial's most
# crowded gcells lay at the bank pins there. The west band and the east
# region give up the rest of the width.
set west_band_width       42.8
set pin_channel_width     14.0
set filter_channel_width  24.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_table             flow/pins_compact.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.78

# Port buffers kept from repair, and one delay cell per bus entry bit, as in
# the 1.6 GHz grade
set keep_port_buffers     1
set bus_entry_buffer      BUFx2_ASAP7_75t_R

# Chains keep the flops of one clock gate together, which the 1.475 GHz
# grade's 2,559 scan-path delay cells call for
set scan_group_by_gate    1
set spare_gate_link_penalty 20.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The 1.475 GHz grade's grid of 10 by 5 over the smaller core, about 23.8 um
# apart. Each grid point off the macros carries a spare flop on the ungated
# clock, which the tree must reach in every window.
set spare_grid            {10 5}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# BUFx12 branches drew most of the tree's internal power, and a BUFx8 drives
# a cluster of the denser layout within the slew limit. The root keeps its
# BUFx12.
set clock_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

set bus_entry_hold_target 16
set bus_entry_delays      {HB4xp67_ASAP7_75t_R 45}

# The hold ECO keeps its delay cells off paths with less setup slack than
# this after the cell
set eco_hold_setup_guard  15

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# SLVT cells other than the clock buffers leaked 0.14 mW at TT in run 42,
# most of the cells' leakage, and LVT leaks about a thirteenth of it. The
# floor is the flow's own slack, which read 7 ps below the sign-off command's
# in run 43.
set power_recovery_slack  40
set power_recovery_floor  10
