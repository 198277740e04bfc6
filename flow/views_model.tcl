# ----------------------------------------------------------------------------
# views_model.tcl    Liberty timing model of the routed block
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

# The constraints carry no driving cell, because the model would otherwise
# count the clock port's driver into every arc.
set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $output.raw

# The model follows only part of the tree's change with the slew at its clock
# pin, so an output's insertion is taken here at an ideal clock edge, and an
# input's in the flat timing with the driving cell. Either way the bounds
# around the model come out pessimistic.
set channel [open $::env(VIEW_INSERTION) w]
puts $channel [format "%-10s %-10s %-6s %-5s %10s" kind name side check value]
report_bounded_insertion $channel output
close $channel

# ----------------------------------------------------------------------------
# Estimate note
# ----------------------------------------------------------------------------

set note "Estimate: the SRAM macros inside are timed with their typical view at the $corner corner."
set channel [open $output.raw]
set text [read $channel]
close $channel
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
    error "no library comment in $output.raw"
}
set channel [open $output w]
puts -nonewline $channel "/* $note */\n$text"
close $channel
file delete $output.raw
