# ----------------------------------------------------------------------------
# gate_clock_lead.tcl    Listed clock gates one buffer up the tree
# ----------------------------------------------------------------------------

# The tree builder balances every register with the mean. A listed gate's
# clock input moves onto the net ahead of the buffer that drives it, so that
# its registers are clocked that buffer's delay earlier at every corner, and
# a buffer left without loads goes.
set gates_led 0
foreach gate_name $clock_lead_gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "clock lead: no instance $gate_name"
    }
    set sink [$gate findITerm CLK]
    set net [$sink getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        error "clock lead: $gate_name has no clock buffer ahead of it"
    }
    set buffer [$driver getInst]
    $sink disconnect
    $sink connect [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    incr gates_led
}
puts "clock gates moved one buffer up the tree: $gates_led"
