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
