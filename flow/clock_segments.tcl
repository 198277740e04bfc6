# ----------------------------------------------------------------------------
# clock_segments.tcl    Clock path of every clk register at one corner
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

# A derivative with line buffer macros of its own names them in GRADE_SRAMS,
# and the common setup reads only the grades' two.
if {[info exists ::env(GRADE_SRAMS)]} {
    foreach master $::env(GRADE_SRAMS) {
        if {$master ni $sram_masters} {
            read_liberty $platform/lib/NLDM/$master.lib
        }
    }
}

set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef

# Late arrival at the setup corner, early at the hold corner
set property [expr {$corner eq $hold_corner ? "arrival_min_rise" : "arrival_max_rise"}]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# A macro without a timing view is no register to the timer and would drop
# out of the list unseen, so the macros are counted in the layout.
set macros 0
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        lappend macro_masters [[$inst getMaster] getName]
    }
}

# Register and SRAM clock pins of clk. The clock gates belong to the tree.
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    dict set sinks [get_full_name $pin] [list $pin [expr {$master in $macro_masters ? "sram" : "register"}]]
}
set sram_pins [llength [lsearch -all -index 1 [dict values $sinks] sram]]
if {$sram_pins != $macros} {
    error "$macros macros in the layout, but $sram_pins SRAM clock pins on clk"
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Cells from the clk port to a pin: instance, master, cell delay and the wire
# delay into the cell, with the arrival at the last cell's output. Buffers and
# gates shared by many registers are walked once.
set walked {}
proc upstream {pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set port [get_ports -quiet -of_objects $net]
        if {$port eq "" || [get_full_name $port] ne "clk"} {
            error "[get_full_name $pin] is driven neither by a cell nor by clk"
        }
        return [list {} [get_property $port $::property]]
    }

    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $::walked $name]} {
        return [dict get $::walked $name]
    }

    # Rise arrivals hold along the path only through cells that do not invert.
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
        error "$name ($master) on the clock path of [get_full_name $pin] is no buffer or clock gate"
    }
    set inputs {}
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            lappend inputs $candidate
        }
    }
    if {[llength $inputs] != 1} {
        error "$name has [llength $inputs] clock inputs"
    }
    set input [lindex $inputs 0]

    lassign [upstream $input] cells before
    set in_time  [get_property $input $::property]
    set out_time [get_property $driver $::property]
    lappend cells [list $name $master [expr {$out_time - $in_time}] [expr {$in_time - $before}]]
    set result [list $cells $out_time]
    dict set ::walked $name $result
    return $result
}

set paths {}
dict for {name sink} $sinks {
    set pin [lindex $sink 0]
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "$name has no clock arrival"
    }
    lassign [upstream $pin] cells before
    dict set paths $name [list $arrival $cells [expr {$arrival - $before}]]
}

# ----------------------------------------------------------------------------
# Hold at the input ports
# ----------------------------------------------------------------------------

# The worst hold path of each input interface at the hold corner. The input
# delay counts from the reference register that the constraints picked when
# they were read, so that register is taken from the path report, and the
# register that the same choice makes with the parasitics read is given
# beside it.
proc report_value {text label} {
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+(?:\[v^\]\\s+)?$label\\s*$" $text -> delay time]} {
        error "no '$label' line in the hold report"
    }
    return [list $delay $time]
}

set port_rows {}
if {$corner eq $hold_corner} {
    set chosen [get_full_name [lindex [at_mean_arrival clk] end]]
    foreach {interface} {pixel descriptor bus} {
        set ports [get_ports [dict get $interfaces $interface input]]
        set found [find_timing_paths -path_delay min -from $ports -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
            error "no hold path from the $interface inputs"
        }
        set path [worst_path $found]
        set start [get_full_name [get_property $path startpoint]]
        set capture [get_full_name [clock_pin_of [get_property $path endpoint]]]

        with_output_to_variable text {
            report_checks -path_delay min -from [get_property $path startpoint] \
                -to [get_property $path endpoint] -format full_clock_expanded -digits 3
        }
        set launch [string range $text 0 [string first "input external delay" $text]]
        if {![regexp {\s(\S+/\S+) \([^)]*\)\s*\n[^\n]*$} $launch -> reference]} {
            error "no reference register in the hold report of $start"
        }
        if {![dict exists $sinks $reference]} {
            error "reference pin $reference of $start is no clk register"
        }
        lassign [report_value $text {input external delay}] external external_time
        set uncertainty [lindex [report_value $text {clock uncertainty}] 0]
        set hold [lindex [report_value $text {library hold time}] 0]
        set credit [lindex [report_value $text {clock reconvergence pessimism}] 0]

        # Delay cells on the data path
        set delay_cells 0
        set delay_cell_time 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set time [get_property $point arrival]
            if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && [string match HB* [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr delay_cells
                set delay_cell_time [expr {$delay_cell_time + $time - $previous}]
            }
            set previous $time
        }

        dict set port_rows $interface [dict create port $start register $capture reference $reference \
            reference_with_parasitics $chosen slack [get_property $path slack] \
            arrival [get_property $path arrival] required [get_property $path required] \
            external $external launch [expr {$external_time - $external}] uncertainty $uncertainty \
            library_hold $hold reconvergence $credit delay_cells $delay_cells \
            delay_cell_delay $delay_cell_time]
    }

    # Both edges of the two registers, with and without derate
    dict for {interface row} $port_rows {
        foreach role {reference register} {
            set pin [lindex [dict get $sinks [dict get $row $role]] 0]
            dict set port_rows $interface ${role}_early [get_property $pin arrival_min_rise]
            dict set port_rows $interface ${role}_late [get_property $pin arrival_max_rise]
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals without derate
# ----------------------------------------------------------------------------

unset_timing_derate
set plain {}
dict for {name sink} $sinks {
    dict set plain $name [get_property [lindex $sink 0] $property]
}
dict for {interface row} $port_rows {
    foreach role {reference register} {
        set pin [lindex [dict get $sinks [dict get $row $role]] 0]
        dict set port_rows $interface ${role}_early_plain [get_property $pin arrival_min_rise]
        dict set port_rows $interface ${role}_late_plain [get_property $pin arrival_max_rise]
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# One line per clock pin, in ps: the arrival with and without derate, the
# wire from the last cell, and the cells from the port as instance, master,
# cell delay and wire delay into the cell
set table [open $output w]
puts $table [join {pin kind arrival plain last_wire cells path} \t]
dict for {name sink} $sinks {
    lassign [dict get $paths $name] arrival cells last_wire
    set entries [lmap cell $cells {
        lassign $cell instance master delay wire
        format %s,%s,%.3f,%.3f $instance $master $delay $wire
    }]
    puts $table [join [list $name [lindex $sink 1] [format %.3f $arrival] \
        [format %.3f [dict get $plain $name]] [format %.3f $last_wire] [llength $cells] \
        [join $entries ";"]] \t]
}
close $table

# Hold at the input ports, with the flow's hold margins
if {$corner eq $hold_corner} {
    set columns {interface port register reference reference_with_parasitics slack arrival required
                 launch external uncertainty library_hold reconvergence delay_cells delay_cell_delay
                 reference_early reference_late register_early register_late
                 reference_early_plain reference_late_plain register_early_plain register_late_plain
                 hold_margin eco_hold_margin}
    set table [open [file rootname $output]_ports.tsv w]
    puts $table [join $columns \t]
    dict for {interface row} $port_rows {
        dict set row interface $interface
        dict set row hold_margin $hold_margin
        dict set row eco_hold_margin $eco_hold_margin
        puts $table [join [lmap column $columns {
            set value [dict get $row $column]
            expr {[string is double -strict $value] && ![string is integer -strict $value]
                  ? [format %.3f $value] : $value}
        }] \t]
    }
    close $table
}
