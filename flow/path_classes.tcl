# ----------------------------------------------------------------------------
# path_classes.tcl    Worst endpoints of the routed block at one corner
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef
set check [expr {$corner eq "FF" ? "min" : "max"}]
set limit $::env(PATH_SLACK_MAX)

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One line per endpoint below the slack limit: slack, start, end, the
# clock arrivals at both registers and the cells on the data path
proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return -
    }
    set inst [get_cells -of_objects $pin]
    foreach clock_pin {CLK clk} {
        set found [get_pins -quiet [get_full_name $inst]/$clock_pin]
        if {$found ne ""} {
            return [get_property $found arrival_max_rise]
        }
    }
    return -
}

proc ps {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

set paths [find_timing_paths -path_delay $check -slack_max $limit -group_path_count 100000 \
               -endpoint_path_count 1]
set table [open $output w]
puts $table [join {slack start end launch capture cells hold_cells} \t]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    set hold_cells [llength [lsearch -all -regexp $cells {^HB\d}]]
    puts $table [join [list [format %.1f [get_property $path slack]] $start $end \
        [ps [clock_arrival $start]] [ps [clock_arrival $end]] \
        [llength $cells] $hold_cells] \t]
}
close $table

# Late clock arrival of the bus stages against the mean late arrival of all
# clk registers
set groups {all * {bus stage 1} u_bus_pipeline.stage1_* {bus stage 2} u_bus_pipeline.wbk_out_*}
set offsets [open [file rootname $output]_offsets.txt w]
set all_mean ""
foreach {name pattern} $groups {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {![string match $pattern $inst] || [get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set rise [get_property $pin arrival_max_rise]
        if {$rise ne "" && $rise ne "INF"} {
            lappend arrivals $rise
        }
    }
    if {![llength $arrivals]} {
        error "no register matches $pattern"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$all_mean eq ""} {
        set all_mean $mean
    }
    puts $offsets [format "%-12s %6d registers  mean %6.1f  offset %+6.1f  from %6.1f to %6.1f ps" $name \
        [llength $arrivals] $mean [expr {$mean - $all_mean}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
}
close $offsets

# Full reports of the worst paths, for the make-up of each class's delay
report_checks -path_delay $check -group_path_count 2500 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > [file rootname $output]_paths.rpt
