# ----------------------------------------------------------------------------
# views_model.tcl    Liberty timing model of the routed block
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

# The constraints carry no driving cell, because the model would otherwise
# count the clock port's driver into every arc.
set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $output.raw

# ----------------------------------------------------------------------------
# Arcs that the model leaves out
# ----------------------------------------------------------------------------

# The model writer leaves out arcs from one output of a cell to another, such
# as a full adder's carry output to its sum output, so a port whose worst
# path runs through one reads optimistic in the model. Each port's worst
# slack is taken with and without those arcs, and the difference is added to
# the port's checks or arcs in the model afterwards.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            dict set slacks [list [get_full_name $port] $check] [worst_slack $delay $from $port]
        }
    }
    return $slacks
}

set with_arcs [port_slacks]
foreach {cells from to} $model_inner_arcs {
    set_disable_timing -from $from -to $to [get_lib_cells */$cells]
}
set without_arcs [port_slacks]
set channel [open $::env(VIEW_INNER_ARCS) w]
puts $channel [format "%-24s %-5s %10s %10s" port check with without]
dict for {key slack} $with_arcs {
    set other [dict get $without_arcs $key]
    if {$slack ne $other} {
        puts $channel [format "%-24s %-5s %10s %10s" {*}$key $slack $other]
    }
}
close $channel
foreach {cells from to} $model_inner_arcs {
    unset_disable_timing -from $from -to $to [get_lib_cells */$cells]
}

# The model's arcs follow the clock slew at its pin but leave out the delay
# of the cell that drives the pin, which a top counts as latency and drops
# from these bounds. An output's insertion is therefore taken here at an
# ideal clock edge, and an input's in the flat timing with the driving cell,
# so that the bounds come out pessimistic by the slew's effect on the tree or
# by the cell's delay.
set channel [open $::env(VIEW_INSERTION) w]
puts $channel [format "%-10s %-10s %-6s %-5s %10s" kind name side check value]
report_bounded_insertion $channel output
close $channel

# ----------------------------------------------------------------------------
# Header notes
# ----------------------------------------------------------------------------

set note "Estimate: the SRAM macros inside are timed with their typical view at the $corner corner."

# The exceptions as the constraints state them. A model holds none of them.
set channel [open $::env(VIEW_SDC)]
set exceptions {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\M} $line]} {
        lappend exceptions "   $line"
    }
}
close $channel
if {![llength $exceptions]} {
    error "no exception found in $::env(VIEW_SDC)"
}
set exception_note [join [list \
    "Exceptions of the functional constraints, which this model does not hold:" \
    {*}$exceptions \
    "The clock crossings lie inside the block and were closed there. A top sets the" \
    "port bounds around this model from ${top_module}_func_model.sdc, read after" \
    "${top_module}_func.sdc, because the bounds ignore clock latency while the" \
    "model keeps the clock insertion inside its arcs and checks."] "\n"]
set channel [open $output.raw]
set text [read $channel]
close $channel
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
    error "no library comment in $output.raw"
}
set channel [open $output w]
puts -nonewline $channel "/* $note */\n/* $exception_note */\n$text"
close $channel
file delete $output.raw
