# ----------------------------------------------------------------------------
# lef_opens.tcl    Opens in the routed abstract check, by metal
# ----------------------------------------------------------------------------

set opens [check_wiring -verbose]
