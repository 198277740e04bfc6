# ----------------------------------------------------------------------------
# views_setup.tcl    One-corner timing session for the hand-off views
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner   $::env(VIEW_CORNER)
set output   $::env(FLOW_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The SRAMs have one typical view, which stands in at every corner.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt $vt_flavors {
    dict for {group date} $lib_dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set interfaces {
    pixel      {input  {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}
                output {pix_tready}}
    tensor     {input  {ten_tready}
                output {ten_tdata[*] ten_tkeep[*] ten_tvalid ten_tlast}}
    descriptor {input  {desc_data[*] desc_last desc_valid}
                output {desc_ready}}
    bus        {input  {wbk_in_data[*] wbk_in_valid}
                output {wbk_out_data[*] wbk_out_valid}}
    apb        {input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
                output {apb_prdata[*] apb_pready apb_pslverr irq}}
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

# The block as the flow times it, on its extracted parasitics. The SPEF is
# read after the constraints, as in the final stage.
proc read_routed_block {database sdc spef} {
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# One row for each interface, side and check, then the whole block, in ps.
# An interface without a timed path shows none.
proc report_interfaces {channel} {
    puts $channel [format "%-10s %-10s %-6s %-5s %10s" kind name side check value]
    dict for {name sides} $::interfaces {
        dict for {side patterns} $sides {
            set ports [get_ports $patterns]
            set from [expr {$side eq "input" ? "-from" : "-to"}]
            foreach {check delay} {setup max hold min} {
                puts $channel [format "%-10s %-10s %-6s %-5s %10s" slack $name $side $check \
                                   [worst_slack $delay $from $ports]]
            }
        }
    }
    foreach {check delay} {setup max hold min} {
        puts $channel [format "%-10s %-10s %-6s %-5s %10s" slack block all $check \
                           [worst_slack $delay]]
    }
}
