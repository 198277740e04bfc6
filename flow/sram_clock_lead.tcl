# ----------------------------------------------------------------------------
# sram_clock_lead.tcl    SRAM clocks one buffer ahead of the registers
# ----------------------------------------------------------------------------

# The tree builder balances each SRAM clock pin with the registers. The SRAM
# inputs need about 50 ps of hold at every corner, which delay cells fill.
# Each SRAM's clock therefore moves one buffer up the tree: the pin, or the
# macro gate that drives it alone, goes onto the net ahead of the buffer that
# drives it, and a buffer left without loads goes. The SRAM is then clocked
# that buffer's delay before the registers that drive it, where setup into
# the SRAM pins is short, and the read data leaves earlier.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc lead_one_buffer {sink} {
    set net [$sink getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
        return 0
    }
    set buffer [$driver getInst]
    $sink disconnect
    $sink connect [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return 1
}

set led 0
foreach master $sram_masters {
    foreach sram [instances_of $master] {
        set clock_pin [$sram findITerm clk]
        set driver [driver_of [$clock_pin getNet]]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]
            && [llength [[$clock_pin getNet] getITerms]] == 2} {
            set sink [[$driver getInst] findITerm CLK]
        } else {
            set sink $clock_pin
        }
        if {[lead_one_buffer $sink]} {
            incr led
        } else {
            puts "[$sram getName]: no clock buffer ahead of it, left as built"
        }
    }
}
puts "SRAM clocks moved one buffer up the tree: $led"
