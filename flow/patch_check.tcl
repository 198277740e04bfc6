# ----------------------------------------------------------------------------
# patch_check.tcl    Functional patch applied to the base, netlist written
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

source flow/patch_commands.tcl

source $::env(PATCH_FILE)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical_masters $::env(FLOW_OUTPUT)
