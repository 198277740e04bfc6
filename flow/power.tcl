# ----------------------------------------------------------------------------
# power.tcl    Power grid from the M1 rails to the M8 supply pins
# ----------------------------------------------------------------------------

source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer strap offset} [list M5 $m5_strap 0.300 M6 $m6_strap 0.513 \
                                   M7 $m7_strap 2.000 M8 $m8_strap 4.000] {
    lassign $strap width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand 34 nm apart, below the 45 nm that the
# sign-off deck wants, so the cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# M5 straps over each macro reach its M4 supply rails and join the core M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width [lindex $m5_strap 0] \
    -pitch [lindex $m5_strap 1] -offset 1.0 -spacing [expr {[lindex $m5_strap 1] / 2 - [lindex $m5_strap 0]}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build options from the stage's hook
if {![info exists grid_build_options]} {
    set grid_build_options {}
}
pdngen {*}$grid_build_options

write_db $output
