# ----------------------------------------------------------------------------
# power.tcl    Router options of the power grid build
# ----------------------------------------------------------------------------

# Add a strap where a rail runs over half a pitch past its last one. The
# macro halos cut the M5 pattern short in the pin channels, which left the
# VSS rails between banks 0 and 1 with one strap and 5.2 um of bare rail.
set grid_build_options {-feed_rail_ends}
