# ----------------------------------------------------------------------------
# read_parasitics.tcl    Extracted parasitics, then the constraints again
# ----------------------------------------------------------------------------

# The port budgets take their reference register from the clock arrivals at
# the moment the constraints are read. They are read again once the
# extracted parasitics are in, so that the register is the one that the
# layout's wires give, as in sign-off.
proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::mode_sdc
    set_propagated_clock [all_clocks]
}
