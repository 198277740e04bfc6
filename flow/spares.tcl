# ----------------------------------------------------------------------------
# spares.tcl    Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]

set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_outs [list \
        [expr {[to_microns [$box xMin]] - $macro_halo}] [expr {[to_microns [$box yMin]] - $macro_halo}] \
        [expr {[to_microns [$box xMax]] + $macro_halo}] [expr {[to_microns [$box yMax]] + $macro_halo}]]
}

# Stacked macros whose halos meet become one box, so that a point moved out
# of a keep-out never lands in the next one.
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $keep_outs] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $keep_outs]} {incr j} {
            lassign [lindex $keep_outs $i] ax0 ay0 ax1 ay1
            lassign [lindex $keep_outs $j] bx0 by0 bx1 by1
            if {$ax0 <= $bx1 + 0.1 && $bx0 <= $ax1 + 0.1 && $ay0 <= $by1 + 0.1 && $by0 <= $ay1 + 0.1} {
                lset keep_outs $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                       [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                set keep_outs [lreplace $keep_outs $j $j]
                set merged 1
                break
            }
        }
    }
}

proc keep_out_at {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# A point under a keep-out goes 1 um past its nearest side within the core.
proc free_point {x y} {
    set box [keep_out_at $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set moves {}
    foreach {distance nx ny} [list \
            [expr {$x - $x0}] [expr {$x0 - 1}] $y  [expr {$x1 - $x}] [expr {$x1 + 1}] $y \
            [expr {$y - $y0}] $x [expr {$y0 - 1}]  [expr {$y1 - $y}] $x [expr {$y1 + 1}]] {
        if {$nx > $::core_x0 && $nx < $::core_x1 && $ny > $::core_y0 && $ny < $::core_y1} {
            lappend moves [list $distance $nx $ny]
        }
    }
    if {![llength $moves]} {
        error "spare cells: no free point near ($x, $y)"
    }
    return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
}

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# Grid over the core, row by row from the south-west corner
lassign $spare_grid columns rows
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        if {[keep_out_at $x $y] eq ""} {
            lappend centres [list $x $y grid]
        }
    }
}
set grid_clusters [llength $centres]

# Control units: the placed centroids of their west and east halves
foreach unit $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            lappend points [centre_um $inst]
        }
    }
    if {[llength $points] < 2} {
        error "spare cells: unit $unit has [llength $points] placed cells"
    }
    set points [lsort -real -index 0 $points]
    set half [expr {[llength $points] / 2}]
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
        lappend centres [list {*}[free_point $x $y] $unit]
    }
}

# Unit clock gates, whose enable registers stand beside them
set gates [lsort [lmap inst [$block getInsts] {
    expr {[string match $spare_unit_gates [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $gates]} {
    error "spare cells: no instance matches $spare_unit_gates"
}
foreach name $gates {
    lappend centres [list {*}[free_point {*}[centre_um [$block findInst $name]]] $name]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

foreach master_name [concat [lmap {kind master count} $spare_kit {set master}] $spare_flop $spare_tie] {
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spare cells: no master $master_name"
    }
}
set clock_net [[$block findBTerm clk] getNet]

set report [open $reports/spares.rpt w]
puts $report [format "%-8s %8s %8s  %s" cluster x y "placed at"]
set cluster_index 0
foreach centre $centres {
    lassign $centre x y source
    set cluster [format c%02d $cluster_index]
    set members {}
    set inputs {}

    # Gates and the flop
    foreach {kind master count} $spare_kit {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$n]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${cluster}_flop_0]
    [$flop findITerm CLK] connect $clock_net
    lappend members $flop
    lappend inputs [$flop findITerm D]

    # Tie-low cells, each with at most spare_tie_fanout inputs
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie_$k]
        set net [odb::dbNet_create $block spare_${cluster}_low_$k]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $tie
    }

    # Gates, ties and tie nets are kept from repair. The flop is not, because
    # the tree builder refuses to connect a clock pin of such a cell.
    foreach inst $members {
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
    }

    # Rows of about spare_cluster_width around the centre, which detailed
    # placement then legalizes
    set left [expr {$x - $spare_cluster_width / 2}]
    set cursor $left
    set row_y [expr {$y - 0.405}]
    foreach inst $members {
        set width [to_microns [[$inst getMaster] getWidth]]
        if {$cursor > $left && $cursor + $width > $left + $spare_cluster_width} {
            set cursor $left
            set row_y [expr {$row_y + 0.27}]
        }
        $inst setLocation [to_dbu $cursor] [to_dbu $row_y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }

    puts $report [format "%-8s %8.2f %8.2f  %s" $cluster $x $y $source]
    incr cluster_index
}

# The final stage checks the spares against this count.
odb::dbIntProperty_create $block spare_clusters $cluster_index

global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set counts {}
set area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        continue
    }
    dict incr counts $kind
    set master [$inst getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
puts $report ""
puts $report [format "%-24s %6d" "grid clusters" $grid_clusters]
puts $report [format "%-24s %6d" "unit clusters" [expr {$cluster_index - $grid_clusters - [llength $gates]}]]
puts $report [format "%-24s %6d" "unit gate clusters" [llength $gates]]
dict for {kind count} $counts {
    puts $report [format "%-24s %6d" "$kind cells" $count]
}
puts $report [format "%-24s %9.2f um2" "area" $area]
close $report

write_db $output
