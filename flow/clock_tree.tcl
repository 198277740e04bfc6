# ----------------------------------------------------------------------------
# clock_tree.tcl    Clock tree and repair at both corners
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl
source flow/clock_reports.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The unit gates and stage gates stay where synthesis put them, and the tree
# is built through them, so each unit keeps its own subtree. The SRAM clock
# pins stay on their nets, because the tree builder balances them with the
# registers. The clock report gives each SRAM's offset from the mean.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {$clock_gate_copies} {
    lappend tree_options -clone_clock_gates
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span {*}$tree_options
set_propagated_clock [all_clocks]

# SRAM clocks ahead of the registers
if {$sram_clock_lead} {
    source flow/sram_clock_lead.tcl
}
if {[llength $clock_lead_gates]} {
    source flow/gate_clock_lead.tcl
}

estimate_parasitics -placement
report_tree clock_tree_built

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
if {$bus_entry_hold_target ne ""} {
    source flow/bus_entry_hold.tcl
    estimate_parasitics -placement
}
repair_timing -setup -setup_margin $tree_setup_margin
repair_hold $hold_margin

detailed_placement
check_placement -verbose

report_placement clock_tree
report_tree clock_tree
report_design_area > $reports/clock_tree_design.rpt

write_db $output
