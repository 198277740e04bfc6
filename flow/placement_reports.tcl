# ----------------------------------------------------------------------------
# placement_reports.tcl    Area by region and timing by unit
# ----------------------------------------------------------------------------

# The unit of a cell is the first part of its name (u_line_buffer in
# u_line_buffer.bank[3].x). Cells that the layout adds have none.
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} {
        return $unit
    }
    return other
}

# Regions of the floorplan, from the macro array and the descriptor column
proc floorplan_regions {} {
    set core [$::block getCoreArea]
    set halo [to_dbu $::macro_halo]
    set array_xs {}
    set array_ys {}
    set queue_xs {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        set master [[$inst getMaster] getName]
        if {$master eq $::bank_master} {
            lappend array_xs [$box xMin] [$box xMax]
            lappend array_ys [$box yMax]
        } elseif {$master eq $::queue_master} {
            lappend queue_xs [$box xMin]
        }
    }
    set x0 [$core xMin]
    set x1 [expr {[tcl::mathfunc::min {*}$array_xs] - $halo}]
    set x2 [expr {[tcl::mathfunc::max {*}$array_xs] + $halo}]
    set x3 [expr {[tcl::mathfunc::min {*}$queue_xs] - $halo}]
    set x4 [$core xMax]
    set y0 [$core yMin]
    set y1 [expr {[tcl::mathfunc::max {*}$array_ys] + $halo}]
    set y2 [$core yMax]
    return [list \
        west  [list $x0 $y0 $x1 $y2] \
        array [list $x1 $y0 $x2 $y1] \
        north [list $x1 $y1 $x2 $y2] \
        east  [list $x2 $y0 $x3 $y2] \
        queue [list $x3 $y0 $x4 $y2]]
}

proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc report_placement {name {parasitics -placement}} {
    set regions [floorplan_regions]
    set square  [expr {double($::dbu) * $::dbu}]

    # Row area and cell area by region, cells by their centre
    foreach {region box} $regions {
        set rows($region)  0.0
        set cells($region) 0.0
        foreach row [$::block getRows] {
            set rows($region) [expr {$rows($region) + [overlap [$row getBBox] {*}$box]}]
        }
    }
    set unit_names {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box  [$inst getBBox]
        set area [expr {double([$box dx]) * [$box dy]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {region corners} $regions {
            lassign $corners x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set cells($region) [expr {$cells($region) + $area}]
                break
            }
        }
        set unit [unit_of [$inst getName]]
        if {![info exists unit_area($unit)]} {
            set unit_area($unit) 0.0
            lappend unit_names $unit
        }
        set unit_area($unit) [expr {$unit_area($unit) + $area}]
        lappend unit_xs($unit) $x
        lappend unit_ys($unit) $y
    }

    set report [open $::reports/${name}_area.rpt w]
    puts $report [format "%-8s %10s %10s %6s" region "rows um2" "cells um2" "util"]
    foreach {region box} $regions {
        puts $report [format "%-8s %10.1f %10.1f %5.1f%%" $region \
            [expr {$rows($region) / $square}] [expr {$cells($region) / $square}] \
            [expr {$rows($region) > 0 ? 100 * $cells($region) / $rows($region) : 0}]]
    }
    puts $report ""
    # Where the middle 80% of each unit's cells lie
    puts $report [format "%-22s %10s   %s" unit "cells um2" "x and y of the middle 80% of cells (um)"]
    foreach unit [lsort $unit_names] {
        set xs [lsort -integer $unit_xs($unit)]
        set ys [lsort -integer $unit_ys($unit)]
        set low  [expr {[llength $xs] / 10}]
        set high [expr {[llength $xs] - 1 - $low}]
        puts $report [format "%-22s %10.1f   %6.1f to %6.1f   %6.1f to %6.1f" $unit \
            [expr {$unit_area($unit) / $square}] \
            [to_microns [lindex $xs $low]] [to_microns [lindex $xs $high]] \
            [to_microns [lindex $ys $low]] [to_microns [lindex $ys $high]]]
    }
    close $report

    # Worst setup path into the registers of each unit
    foreach unit [lsort $unit_names] {
        if {$unit ne "other"} {
            group_path -name $unit -to [get_cells $unit.*]
        }
    }
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
    report_worst_slack -max -digits 1              > $::reports/${name}_timing.rpt
    report_tns -digits 1                           >> $::reports/${name}_timing.rpt
    report_checks -group_path_count 1 -format end  >> $::reports/${name}_timing.rpt
    report_checks -group_path_count 1 -fields {slew cap fanout} -digits 1 \
        > $::reports/${name}_paths.rpt
}
