# ----------------------------------------------------------------------------
# settings_wide.tcl    Layout settings of the wide derivative
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set sram_masters          {fakeram_256x128 fakeram7_64x256}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core sized for 60% utilization by the first synthesis with 17,024 flops
# counted as scan flops: 11,701 um2 of cells and 14,348 um2 of macros
set core_width            294.678
set core_height           147.42

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The 84 um banks stand in one row against the south edge, under a north
# band of 61 um that holds most of the logic. The pin channels keep their
# rows, because the bank registers placed north of the row in run 57 took
# global routing from 2 to 32 edges over capacity.
set bank_master           fakeram_256x128
set bank_rows             1
set west_band_width       20.0
set pin_channel_width     14.0
set filter_channel_width  22.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_table             flow/pins_wide.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Port buffers kept from repair, and one delay cell per bus entry bit. The
# scan outputs' buffers stay open to repair, because the chains of the east
# stripes end up to 270 um from their pins on the south edge's west end.
set keep_port_buffers     1
set free_port_buffers     {scan_out*}
set bus_entry_buffer      BUFx2_ASAP7_75t_R

# Chains keep the flops of one clock gate together.
set scan_group_by_gate    1
set spare_gate_link_penalty 20.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_grid            {12 6}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

set bus_entry_hold_target 16
set bus_entry_delays      {HB4xp67_ASAP7_75t_R 45}

set eco_hold_setup_guard  15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# In run 59 an HB1 delay cell drove the write data pins of both descriptor
# macros, 50 um apart, at 0.45 ns of slew at SS against the 0.32 ns limit.
set repair_after_hold     1

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

set power_recovery_slack  40
set power_recovery_floor  10
