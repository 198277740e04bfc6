# ----------------------------------------------------------------------------
# pins.tcl    Ports by interface and edge
# ----------------------------------------------------------------------------

source flow/setup.tcl

set die     [$block getDieArea]
set die_x1  [to_microns [$die xMax]]
set die_y1  [to_microns [$die yMax]]
set core    [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]

# Edges of the macro array, which set the stretches of the south edge
proc macro_span {master_name} {
    set xs {}
    foreach inst [instances_of $master_name] {
        lappend xs [to_microns [[$inst getBBox] xMin]] [to_microns [[$inst getBBox] xMax]]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
lassign [macro_span $bank_master] array_x0 array_x1
lassign [macro_span $queue_master] queue_x0 queue_x1

proc port_names {pattern} {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Pass-through bus
# ----------------------------------------------------------------------------

# Entry on the west edge and exit on the east edge, both on M6, with bit i of
# both ports on one track so that each bit crosses the block on a straight
# line. The bits spread over the whole edge, over the macros where needed,
# on tracks clear of the M6 supply straps.
set layer     [[$db getTech] findLayer $bus_pin_layer]
set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                dict set straps [list [$wire yMin] [$wire yMax]] 1
            }
        }
    }
}
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < [to_dbu [expr {$core_y0 + 1.0}]] || $y > [to_dbu [expr {$core_y1 - 1.0}]]} {
        continue
    }
    set clear 1
    foreach strap [dict keys $straps] {
        lassign $strap low high
        if {$y > $low - $clearance && $y < $high + $clearance} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend tracks $y
    }
}

set bus_bits [concat [lmap bit [lsort -dictionary [port_names {wbk_in_data[*]}]] {
                          regsub {^wbk_in_data} $bit {}}] valid]
set step [expr {double([llength $tracks] - 1) / ([llength $bus_bits] - 1)}]
set pin_length 0.4
set index 0
foreach bit $bus_bits {
    set y [to_microns [lindex $tracks [expr {round($index * $step)}]]]
    incr index
    if {$bit eq "valid"} {
        set entry wbk_in_valid
        set exit  wbk_out_valid
    } else {
        set entry wbk_in_data$bit
        set exit  wbk_out_data$bit
    }
    place_pin -pin_name $entry -layer $bus_pin_layer -pin_size [list $pin_length 0.032] \
        -location [list [expr {$pin_length / 2}] $y]
    place_pin -pin_name $exit -layer $bus_pin_layer -pin_size [list $pin_length 0.032] \
        -location [list [expr {$die_x1 - $pin_length / 2}] $y]
}

# ----------------------------------------------------------------------------
# Other interfaces
# ----------------------------------------------------------------------------

# Pixel in on the west edge above the bus entry stage
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$die_y1 / 2}] $core_y1] \
    -pin_names [port_names pix_*]

# Tensor out on the north edge above the output unit
set_io_pin_constraint -region [format "top:%.2f-%.2f" $array_x1 $core_x1] \
    -pin_names [port_names ten_*]

# Descriptors on the south edge between the line buffers and the queue
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $array_x1 $queue_x0] \
    -pin_names [port_names desc_*]

# Core clock at the middle of the south edge, below the filter channel
set middle [expr {($array_x0 + $array_x1) / 2}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 2}] [expr {$middle + 2}]] \
    -pin_names clk

# APB, interrupt, test, reset and APB clock pins on the south edge of the
# west band
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $core_x0 $array_x0] \
    -pin_names [concat [port_names apb_*] irq pclk presetn rst_n \
                       scan_en scan_mode [port_names scan_in*] [port_names scan_out*]]

place_pins -hor_layers $pin_layer_edge -ver_layers $pin_layer_top

# ----------------------------------------------------------------------------
# Positions of an earlier release
# ----------------------------------------------------------------------------

# A later speed grade moves every pin to its release 1.2 position, so that a
# chip takes either grade in one slot.
if {$pin_table ne ""} {
    set listed {}
    set channel [open $pin_table]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin table names $name, which the netlist lacks"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set listed $name 1
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
            error "pin [$bterm getName] is missing from $pin_table"
        }
    }
}

write_db $output
