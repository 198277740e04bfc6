# ----------------------------------------------------------------------------
# route_extract.tcl    Parasitics of the routed layout for the hold ECO
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Extraction drops the router's patches from the database, so the database
# is written before it, unchanged.
write_db $output
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $output].spef
