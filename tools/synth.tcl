# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of the block or of one unit
# ----------------------------------------------------------------------------

# Arguments: top, file list, SDC, output folder, then parameters as NAME=VALUE
lassign $argv top file_list sdc out_dir
set parameters [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner, with LVT first because the first file sets the units.
# SLVT and RVT follow for synthesis to mix, and the macros come last. A
# derivative with other macros names them in GRADE_SRAMS.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set sram_masters {fakeram_256x64 fakeram7_64x256}
if {[info exists ::env(GRADE_SRAMS)]} {
    set sram_masters $::env(GRADE_SRAMS)
}
read_liberty [lmap master $sram_masters {string cat $lib_dir/ $master .lib}]

# The layout's barred cells, and the scan flops, which replace the plain
# flops after the floorplan. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# One file or option a line, paths from the repository root
set files {}
set includes {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} {
        continue
    } elseif {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder]} {
        lappend includes $folder
    } elseif {[regexp {^-I\s*(\S+)$} $line -> folder]} {
        lappend includes $folder
    } else {
        lappend files $line
    }
}
close $list_channel

set read_options [list -top $top]
foreach folder $includes {
    lappend read_options -include $folder
}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$files

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------

# Registers keep their names, their polarity and their equal copies, so that
# the checks against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the cell names only, for area and paths per unit.
set_keep_hierarchy -all -across -min_size 200

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# A clock gate whose enable synthesis finds constant would be removed.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICGx*_ASAP7_75t_*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

report_results                           > $out_dir/results.rpt
report_cell_usage -flat                  > $out_dir/cells.rpt
report_estimate -path_count 4            > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5              > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
