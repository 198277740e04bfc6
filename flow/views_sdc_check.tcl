# ----------------------------------------------------------------------------
# views_sdc_check.tcl    Integration constraints read back on the block
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

set database $::env(FLOW_INPUT)
read_db $database
read_spef [file rootname $database].spef

# The check reads the messages between these two lines.
set block_corner $corner
puts "views: reading constraints $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "views: constraints read"

set report [open $output w]
report_interfaces $report
close $report
