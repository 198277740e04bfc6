# ----------------------------------------------------------------------------
# settings.tcl    Layout settings by stage of the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set top_module            bufflehead_rsz
set setup_corner          SS
set hold_corner           FF
set tree_stages           {clock_tree scan_hold global_route detail_route route_extract power_recovery eco_hold final final_shift eco}
set vt_flavors            {LVT SLVT RVT}
set sram_masters          {fakeram_256x64 fakeram7_64x256}
set tap_master            TAPCELL_ASAP7_75t_L

# Cells barred from every stage. DFFHQx4 has no scan twin.
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core sized for 60% utilization by the synthesis at LANES = 2 with 16,050
# flops, counted as scan flops: 11,221 um2 of cells and 8,730 um2 of macros.
# Zero sizes derive the core from the netlist instead.
set site                  asap7sc7p5t
set core_utilization      0.60
set core_aspect           0.5
set core_margin           2.16
set core_width            257.904
set core_height           129.06

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The west band holds the pixel input, the horizontal filter, bus stage 1,
# the APB registers and reset control. The channel between the bank pairs
# holds the crossbar and the vertical filter, each pin channel the bank
# registers and their hold buffers. Widths run from macro edge to macro edge.
set bank_master           fakeram_256x64
set queue_master          fakeram7_64x256
set bank_rows             2
set macro_halo            2.0
set west_band_width       47.0
set pin_channel_width     14.0
set filter_channel_width  26.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set m5_strap              {0.12  5.4}
set m6_strap              {0.288 5.4}
set m7_strap              {0.544 10.8}
set m8_strap              {1.6   21.6}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_edge        M4
set pin_layer_top         M5
set bus_pin_layer         M6
set pin_table             {}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density         0.65
set bus_stage_width       8.0
set scan_chains           32
set scan_buffer           BUFx4_ASAP7_75t_L
set scan_fanout           24
set scan_group_by_gate    0
set lockup_master         DLLx1_ASAP7_75t_L
set test_ports            {scan_en scan_mode}
set place_setup_margin    10
set keep_port_buffers     0
set free_port_buffers     {}
set bus_entry_buffer      {}

# Slew and load margins of design repair, in percent, for the wires that
# routing adds
set slew_margin           10
set cap_margin            10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every cluster holds the same set of cells: kind, master and count. ASAP7
# has no mux cell, so an AO22 with an inverter serves as one.
set spare_kit {
    inv    INVx1_ASAP7_75t_L    3
    ao22   AO22x1_ASAP7_75t_L   2
    and2   AND2x2_ASAP7_75t_L   1
    or2    OR2x2_ASAP7_75t_L    1
    nand2  NAND2x1_ASAP7_75t_L  1
    nor2   NOR2x1_ASAP7_75t_L   1
    ao21   AO21x1_ASAP7_75t_L   1
    oa21   OA21x2_ASAP7_75t_L   1
    oai21  OAI21x1_ASAP7_75t_L  1
    xor2   XOR2x1_ASAP7_75t_L   1
    buf    BUFx2_ASAP7_75t_L    1
}

# The flop is RVT, because timing repair in detailed placement swaps a flop
# with slack to RVT, and the spare flops are not kept from repair.
set spare_flop            SDFHx1_ASAP7_75t_R
set spare_tie             TIELOx1_ASAP7_75t_L
set spare_tie_fanout      16

# Cluster centres: a grid of columns by rows over the core, less the points
# under a macro or its halo, then two clusters for each control unit and
# one beside each unit clock gate
set spare_grid            {10 5}
set spare_units           {u_sequencer u_descriptor_port u_descriptor_queue u_pixel_input}
set spare_unit_gates      *.u_unit_gate.u_icg
set spare_cluster_width   2.5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers cut the insertion delay by a fifth against LVT, and with it
# the derate that every port path pays on both sides, and drive the tree
# with 175 fewer buffers.
set clock_wire_layer      M5
set clock_root_buffer     BUFx12_ASAP7_75t_SL
set clock_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_skew            30

# Sink clusters of up to 48 registers within 80 um. The tree builder's own
# clusters took 1,239 buffers on the release layout, these 889.
set clock_cluster_size    48
set clock_cluster_span    80

# Copies of a clock gate beside each group of its registers, which take the
# place of a buffer level below the gate
set clock_gate_copies     0

# SRAM clocks one buffer up the tree, ahead of the registers
set sram_clock_lead       0

# Clock gates whose registers are clocked one buffer ahead of the tree
set clock_lead_gates      {}

set tree_setup_margin     10
set hold_margin           10

# Hold at the bus entry by one delay cell per bit when a target is set: the
# cells with their delay at FF into one register input, in ps
set bus_entry_hold_target {}
set bus_entry_delays      {}

# Hold repair takes the kit's delay cells, which the bar on fractional
# drives (*xp*) excludes everywhere else. One gives about three times the
# delay of the BUFx2 that repair picks otherwise.
set hold_cells            {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The hold ECO on the routed layout fixes endpoints below this margin, with
# one delay cell a step larger for each step of deficit. At 3 ps the routed
# hold came out at +7.4 ps at FF, at 10 ps it is +10.0 ps for 13 cells.
set eco_hold_margin       10
set eco_hold_step         8

# With a delay in ps, a deficit larger than that takes further HB4 cells in
# series, one for each such delay.
set eco_hold_chain_delay  {}

# With a guard in ps, the hold ECO keeps that much setup slack at SS on the
# paths it delays, at each delay cell's SS delay into about 3 fF
set eco_hold_setup_guard  {}
set eco_hold_setup_cost   {HB1xp67_ASAP7_75t_R 55 HB2xp67_ASAP7_75t_R 70
                           HB3xp67_ASAP7_75t_R 90 HB4xp67_ASAP7_75t_R 110}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers         {M2 M7}
set clock_layers          {M4 M7}
set route_adjustment      0.10

# Setup repair at global routing aims 15 ps above zero, because the routed
# slack came out 8.6 ps with a 5 ps aim and the smaller tree
set route_setup_margin    15

# Design repair once more after hold repair, for the delay cells that hold
# repair puts on long nets
set repair_after_hold     0

# Cells whose paths keep this much setup slack at SS go to the slower
# flavour of each step on the routed layout, as long as the worst slack
# stays above the floor, in ps. Only a layout that sets them runs that stage.
set power_recovery_slack  {}
set power_recovery_floor  15
set power_recovery_steps  {SL L}

# Fillers go in after detailed routing, so only those without metal of
# their own beyond the rails are used.
set fill_masters          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Cells without logic, left out of the netlist
set physical_masters      {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Arcs from one output of a cell to another, which the timing model writer
# leaves out: cells, from pin, to pin
set model_inner_arcs      {FAx1_ASAP7_75t_* CON SN}
