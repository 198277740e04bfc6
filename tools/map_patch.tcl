# ----------------------------------------------------------------------------
# map_patch.tcl    Patch logic mapped onto the spare cell masters
# ----------------------------------------------------------------------------

lassign $argv source top masters_file output

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# Only the masters that free spare or dead cells offer
set channel [open $masters_file]
set masters [split [string trim [read $channel]] \n]
close $channel
set_dont_use *
unset_dont_use $masters

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

read_rtl -top $top $source
synthesize -goal area
write_netlist -flat -noattr $output
report_cell_usage -flat
