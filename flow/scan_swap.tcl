# ----------------------------------------------------------------------------
# scan_swap.tcl    Flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------

source flow/setup.tcl

# DFFHQNx1..3 become SDFHx1..3 with the same name, D, CLK and QN. SE and SI
# stay open until the chains are stitched after global placement. The twin
# has two more pins, which the database refuses to swap in place, so each
# flop is made anew.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
        if {[regexp {^DFF} [$master getName]] && ![regexp {^DFFASRHQN} [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# A flop of another kind would miss the chains.
if {[llength $kept]} {
    error "flops without a scan twin: [lrange $kept 0 9]"
}

# The scan enable keeps its synthesized loads until the stitch builds its
# tree. Timing repair in placement would otherwise buffer it with inverter
# pairs, which hide the clock gates' test enables from the stitch.
[[$block findBTerm scan_en] getNet] setDoNotTouch 1

global_connect

set report [open $reports/scan_swap.rpt w]
puts $report "flops swapped to scan flops: $swapped"
close $report

write_db $output
