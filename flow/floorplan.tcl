# ----------------------------------------------------------------------------
# floorplan.tcl    Block outline, rows and routing tracks
# ----------------------------------------------------------------------------

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------

# Flops count as their scan twins, which replace them before placement.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
        set master [$db findMaster SDFHx${size}_$flavor]
        incr flops
    }
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core twice as wide as tall, on whole sites and rows
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width  [to_microns [$site_object getWidth]]
set row_height  [to_microns [$site_object getHeight]]
set needed_area [expr {($cell_area + $macro_area) / $core_utilization}]
set derived_width  [expr {ceil(sqrt($needed_area / $core_aspect) / $site_width) * $site_width}]
set derived_height [expr {ceil($derived_width * $core_aspect / $row_height) * $row_height}]

# The outline is frozen in the settings once the RTL is. Until then it
# follows the netlist.
if {$core_width > 0} {
    set width  $core_width
    set height $core_height
} else {
    set width  $derived_width
    set height $derived_height
}

set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set report [open $reports/floorplan.rpt w]
puts $report [format "%-28s %10d" "flops (as scan flops)" $flops]
puts $report [format "%-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.1f um2" "core area for utilization" $needed_area]
puts $report [format "%-28s %10.3f x %.3f um" "derived core" $derived_width $derived_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" [to_microns [$core dx]] [to_microns [$core dy]]]
puts $report [format "%-28s %10.1f %%" "starting utilization" \
                  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $output
