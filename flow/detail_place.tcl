# ----------------------------------------------------------------------------
# detail_place.tcl    Design repair and legal placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl

# The scan enable tree is complete once the chains are stitched, so its nets
# are opened to port buffering and design repair. The test inputs are freed
# for port buffering, because case analysis would leave them without one.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [regexp {^(scan_en$|scan_enable_)} [$net getName]]} {
        $net setDoNotTouch 0
    }
}
unset_case_analysis [get_ports $test_ports]

# A buffer on every switching port. Those of the bus join the region of
# their stage, which detailed placement would otherwise push them out of.
buffer_ports
# The buffers of the bus entry's data bits take the slowest drive and
# threshold, for hold at FF. The valid bit keeps its fast buffer, because it
# also feeds the stage 1 gate's enable.
if {$bus_entry_buffer ne ""} {
    set master [$db findMaster $bus_entry_buffer]
    foreach bterm [$block getBTerms] {
        if {![string match wbk_in_* [$bterm getName]]} {
            continue
        }
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        if {[llength [[[$buffer findITerm Y] getNet] getITerms]] == 2} {
            $buffer swapMaster $master
        }
    }
}
if {$keep_port_buffers} {
    foreach bterm [$block getBTerms] {
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set free 0
        foreach pattern $free_port_buffers {
            if {[string match $pattern [$bterm getName]]} {
                set free 1
            }
        }
        if {$free} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![string match wbk_* [$bterm getName]]} {
        continue
    }
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pin [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "Y"}]
    foreach iterm [[[$buffer findITerm $pin] getNet] getITerms] {
        set region [[$iterm getInst] getRegion]
        if {$region ne "NULL" && [$iterm getInst] ne $buffer} {
            $region addInst $buffer
            break
        }
    }
}

# The buffer of each scan output moves beside the last flop of its chain, so
# that the flop's functional net stays short and the buffer drives the long
# wire to the pin.
foreach port [get_ports {scan_out[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            $buffer setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}

# Slew, load and fan-out, the scan nets included
estimate_parasitics -placement
repair_design_in_both_modes

# Setup at SS, with margin for the clock tree and the wires to come
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

report_placement detail_place
report_design_area > $reports/detail_place_design.rpt

write_db $output
