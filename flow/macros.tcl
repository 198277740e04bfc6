# ----------------------------------------------------------------------------
# macros.tcl    SRAM placement, halos and well taps
# ----------------------------------------------------------------------------

source flow/setup.tcl

set core    [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]

# Instances of a master in the order of their generate index
proc indexed_macros {master_name} {
    set ranked {}
    foreach inst [instances_of $master_name] {
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "no index in the name of macro [$inst getName]"
        }
        lappend ranked [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set halo [to_dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Line buffer banks
# ----------------------------------------------------------------------------

# Rows of banks against the south edge, bank 0 at the west end of the lowest
# row. Each pair faces one pin channel: MY on its west side, R0 on its east
# side. The crossbar and vertical filter take the channel between the middle
# pairs, and the other pairs stand back to back with their halos meeting.
set banks [indexed_macros $bank_master]
if {[llength $banks] != 8} {
    error "expected 8 line buffer banks, found [llength $banks]"
}
set bank_master_object [[lindex $banks 0] getMaster]
set bank_width  [to_microns [$bank_master_object getWidth]]
set bank_height [to_microns [$bank_master_object getHeight]]
set column_count [expr {[llength $banks] / $bank_rows}]

set columns {}
set orientations {}
set x [expr {$core_x0 + $west_band_width}]
for {set column 0} {$column < $column_count} {incr column} {
    lappend columns $x
    lappend orientations [expr {$column % 2 ? "R0" : "MY"}]
    set x [expr {$x + $bank_width}]
    if {$column % 2 == 0} {
        set x [expr {$x + $pin_channel_width}]
    } elseif {$column + 1 == $column_count / 2} {
        set x [expr {$x + $filter_channel_width}]
    } else {
        set x [expr {$x + 2 * $macro_halo}]
    }
}
set rows {}
for {set row 0} {$row < $bank_rows} {incr row} {
    lappend rows [expr {$core_y0 + $row * ($bank_height + 2 * $macro_halo)}]
}

foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % $column_count}]
    place $bank [lindex $columns $column] [lindex $rows [expr {$index / $column_count}]] \
        [lindex $orientations $column]
}

# ----------------------------------------------------------------------------
# Descriptor queue
# ----------------------------------------------------------------------------

# Stacked against the east edge, pins facing west. The read pins lie in the
# lowest 12 um of each, so the two never share a stretch of the channel.
set queues [indexed_macros $queue_master]
if {[llength $queues] != 2} {
    error "expected 2 descriptor macros, found [llength $queues]"
}
set queue_master_object [[lindex $queues 0] getMaster]
set queue_x [expr {$core_x1 - [to_microns [$queue_master_object getWidth]]}]
set queue_pitch [expr {[to_microns [$queue_master_object getHeight]] + 2 * $macro_halo}]

foreach queue $queues index {0 1} {
    place $queue $queue_x [expr {$core_y0 + $index * $queue_pitch}] R0
}

# ----------------------------------------------------------------------------
# Rows and well taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Narrow row pieces beside the macros, by column. Each holds an end cap,
# which is a well tap, at both of its ends.
set narrow {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_microns [$box dx]] < 14.0} {
        set key [format "%8.2f %6.2f" [to_microns [$box xMin]] [to_microns [$box dx]]]
        dict lappend narrow $key [to_microns [$box yMin]]
    }
}

set report [open $reports/macros.rpt w]
foreach macro [concat $banks $queues] {
    set box [$macro getBBox]
    puts $report [format "%-40s %-16s %-3s %8.3f %8.3f" [$macro getName] \
        [[$macro getMaster] getName] [$macro getOrient] \
        [to_microns [$box xMin]] [to_microns [$box yMin]]]
}
puts $report ""
puts $report "row pieces under 14 um:      x  width   rows   from y    to y"
dict for {key ys} $narrow {
    puts $report [format "%24s %s %6d %8.2f %8.2f" "" $key [llength $ys] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $report

write_db $output
