# ----------------------------------------------------------------------------
# views_lef.tcl    Block abstract placed and routed in a small top
# ----------------------------------------------------------------------------

source flow/settings.tcl

set output   $::env(FLOW_OUTPUT)
set lef      $::env(VIEW_LEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# Technology, a cell library for the site, and the block
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef

set db     [ord::get_db]
set master [$db findMaster $top_module]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Pins and obstructions
# ----------------------------------------------------------------------------

# Edge of a pin shape, or interior where it touches none
proc edge_of {box} {
    if {[$box xMin] == 0} {
        return west
    } elseif {[$box xMax] == $::width} {
        return east
    } elseif {[$box yMin] == 0} {
        return south
    } elseif {[$box yMax] == $::height} {
        return north
    }
    return interior
}

set edges {}
set interior {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict lappend supplies $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set edge [edge_of $box]
            if {$edge eq "interior"} {
                lappend interior $name
            } else {
                dict set edges $edge $layer $name $mterm
            }
        }
    }
}

set obstruction_layers {}
foreach box [$master getObstructions] {
    dict set obstruction_layers [[$box getTechLayer] getName] 1
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# One net from each edge's first pin to a top port straight across the
# margin, on the pin's own layer
set margin 21.6
set ports {}
foreach edge {west east north south} {
    if {![dict exists $edges $edge]} {
        continue
    }
    set layers [dict get $edges $edge]
    set layer [lindex [lsort [dict keys $layers]] 0]
    set name [lindex [lsort -dictionary [dict keys [dict get $layers $layer]]] 0]
    set mterm [dict get $layers $layer $name]
    dict set ports $edge [list $name $layer $mterm]
}

set netlist [file rootname $output].v
set channel [open $netlist w]
puts $channel "module lef_top ();\n  $top_module u_block ();\nendmodule"
close $channel

read_verilog $netlist
link_design lef_top

set block [ord::get_db_block]
set instance [$block findInst u_block]
dict for {edge port} $ports {
    lassign $port name layer mterm
    set net [odb::dbNet_create $block $edge]
    [$instance findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $edge]
    $bterm setIoType [$mterm getIoType]
}

set margin_dbu [expr {round($margin * $dbu)}]
set die_width  [expr {$width + 2 * $margin_dbu}]
set die_height [expr {$height + 2 * $margin_dbu}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $platform/openRoad/make_tracks.tcl

$instance setOrigin $margin_dbu $margin_dbu
$instance setPlacementStatus FIRM

# Top ports of the same shape on the die edge facing each pin
dict for {edge port} $ports {
    lassign $port name layer mterm
    set box [[$instance findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        west  { set x 0 }
        east  { set x $die_width }
        south { set y 0 }
        north { set y $die_height }
    }
    place_pin -pin_name $edge -layer $layer -location [list [microns $x] [microns $y]] \
        -pin_size [list [microns [$box dx]] [microns [$box dy]]] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# M9 straps across the block's M8 supply pins
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M9 -width [lindex $m8_strap 0] -pitch [lindex $m8_strap 1] \
    -offset [expr {$margin + 4.0}] -spacing [expr {[lindex $m8_strap 1] / 2 - [lindex $m8_strap 0]}]
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_block
add_pdn_connect -grid block -layers {M8 M9}
pdngen

# Vias on each supply pin shape of the block
proc vias_on {net_name box} {
    set count 0
    set net [$::block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                incr count
            }
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route
detailed_route -output_drc [file rootname $output]_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}

# The open check of the router's own, kept with the tools
set opens_hook $::env(FLOW_HOOKS)/lef_opens.tcl
if {![file exists $opens_hook]} {
    error "no open check at $opens_hook"
}
source $opens_hook

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $output w]
puts $report "size          [microns $width] x [microns $height]"
dict for {edge layers} $edges {
    dict for {layer names} $layers {
        puts $report "edge          $edge $layer [dict size $names]"
    }
}
puts $report "interior_pins [llength [lsort -unique $interior]] [lrange [lsort -unique $interior] 0 9]"
puts $report "obstructions  [lsort [dict keys $obstruction_layers]]"
dict for {name shapes} $supplies {
    set total 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set box [odb::Rect]
        $box init [expr {$x0 + $margin_dbu}] [expr {$y0 + $margin_dbu}] \
            [expr {$x1 + $margin_dbu}] [expr {$y1 + $margin_dbu}]
        set count [vias_on $name $box]
        incr total $count
        puts $report "supply_pin    $name $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] $count"
    }
    puts $report "supply_vias   $name $total"
}
dict for {edge port} $ports {
    lassign $port name layer
    puts $report "net           $edge $name $layer"
}
puts $report "routed_nets   $routed"
puts $report "unrouted_nets [llength $unrouted] $unrouted"
puts $report "violations    [detailed_route_num_drvs]"
puts $report "opens         $opens"
close $report
