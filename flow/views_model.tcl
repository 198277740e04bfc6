# ----------------------------------------------------------------------------
# views_model.tcl    Liberty timing model of the routed block
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

# The constraints carry no driving cell, because the model would otherwise
# count the clock port's driver into every arc.
set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $output.raw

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
