# ----------------------------------------------------------------------------
# global_place.tcl    Bus stage regions and timing-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl

# ----------------------------------------------------------------------------
# Pass-through bus stages
# ----------------------------------------------------------------------------

# Registers at the ports that match a pattern, with the buffers and
# inverters between them and the port and the clock gates that clock them
proc port_stage {pattern} {
    set members {}
    set flops {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set waiting [list [$bterm getNet]]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
                if {[$iterm isOutputSignal] != $outward || [dict exists $members $inst]} {
                    continue
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    dict set members $inst 1
                    set pin [expr {$outward ? "A" : "Y"}]
                    lappend waiting [[$inst findITerm $pin] getNet]
                } elseif {[regexp {^ICG} $master] || [[$inst getMaster] isSequential]} {
                    dict set members $inst 1
                    lappend flops $inst
                }
            }
        }
    }
    foreach flop $flops {
        set clock [[$flop findITerm CLK] getNet]
        foreach iterm [$clock getITerms] {
            set gate [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^ICG} [[$gate getMaster] getName]]} {
                dict set members $gate 1
            }
        }
    }
    return [dict keys $members]
}

proc hold_in_region {name members box} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
    foreach inst $members {
        $region addInst $inst
    }
    return [llength $members]
}

# Stage 1 stands along the west edge and stage 2 along the west side of the
# descriptor macros, so that each port path is a register and a buffer and
# the crossing of the block is register to register. Each region is one box,
# because global placement keeps a region's cells in the box around all of
# its boxes, over the macros too.
set core    [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_y1 [to_microns [$core yMax]]
set queue_x0 [tcl::mathfunc::min {*}[lmap inst [instances_of $queue_master] {
    to_microns [[$inst getBBox] xMin]}]]
set east_edge [expr {$queue_x0 - $macro_halo}]

set entry [hold_in_region bus_stage_1 [port_stage wbk_in_*] \
    [list $core_x0 $core_y0 [expr {$core_x0 + $bus_stage_width}] $core_y1]]
set exit [hold_in_region bus_stage_2 [port_stage wbk_out_*] \
    [list [expr {$east_edge - $bus_stage_width}] $core_y0 $east_edge $core_y1]]

set report [open $reports/global_place_regions.rpt w]
puts $report [format "%-12s %6d cells" bus_stage_1 $entry]
puts $report [format "%-12s %6d cells" bus_stage_2 $exit]
close $report

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

report_placement global_place

write_db $output
