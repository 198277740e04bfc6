# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by placement and the scan enable tree
# ----------------------------------------------------------------------------

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

# The clock port behind a register, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "no clock reaches [$inst getName]"
        }
        set gate [$driver getInst]
        if {[regexp {^ICG} [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[is_buffer $gate] || [is_inverter $gate]} {
            set net [[$gate findITerm A] getNet]
        } else {
            error "clock of [$inst getName] comes from [$gate getName]"
        }
    }
}

# The register that drives a data pin, through buffers and inverters
proc source_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            return $inst
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads any more, with the tie cells and buffers
# that only drove it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        remove_unread $input
    } elseif {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------

# Every scan flop is chained. The reset synchronizer flops keep their
# asynchronous clear and have no scan twin, so they stay off the chains.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach flop $flops {
    set domain($flop) [clock_root $flop]
    if {$domain($flop) ni {clk pclk}} {
        error "[$flop getName] is clocked by $domain($flop)"
    }
}

# First stages of synchronizers take their data from the other domain, and
# second stages from a first stage.
set first_stages {}
foreach flop $flops {
    set origin [source_register [$flop findITerm D]]
    if {$origin ne "" && [info exists domain($origin)] && $domain($origin) ne $domain($flop)} {
        dict set first_stages $flop 1
    }
}
set synchronizer_stages $first_stages
foreach flop $flops {
    if {[dict exists $first_stages [source_register [$flop findITerm D]]]} {
        dict set synchronizer_stages $flop 1
    }
}

set spare_flops [lmap flop $flops {expr {[string match spare_* [$flop getName]] ? $flop : [continue]}}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The die is cut into one stripe a chain, west to east, with flop counts that
# differ by one at most. Each stripe is cut again into columns of equal
# width, about 4 um, which the chain runs up and down in turn, so that links
# stay short. APB flops come
# first, then a lockup latch, then the core flops.
proc stripe_order {members} {
    if {![llength $members]} {
        return {}
    }
    set points [lmap flop $members {list $flop {*}[centre $flop]}]
    set xs [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set span [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
    set columns [expr {2 * max(1, round([to_microns $span] / 8.0))}]
    for {set column 0} {$column < $columns} {incr column} {
        set in_column($column) {}
    }
    foreach point $points {
        lappend in_column([expr {int(double([lindex $point 1] - $x0) / $span * $columns)}]) $point
    }
    set order {}
    set direction -increasing
    for {set column 0} {$column < $columns} {incr column} {
        if {![llength $in_column($column)]} {
            continue
        }
        foreach point [lsort -integer $direction -index 2 $in_column($column)] {
            lappend order [lindex $point 0]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# With scan_group_by_gate set, the flops behind one clock gate follow each
# other in the chain, in the order in which the stripe's path first meets
# them. A link inside one gate's branch of the tree shares nearly all of its
# clock path, while a link between two branches pays the derate on both and
# needed a delay cell on every third such link in the 1.475 GHz grade.
proc clock_gate_of {flop} {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver ne "" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

proc gate_groups {order} {
    set groups [dict create]
    foreach flop $order {
        dict lappend groups [clock_gate_of $flop] $flop
    }
    return [concat {*}[dict values $groups]]
}

set by_x [lmap entry [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]] {
    lindex $entry 0
}]
set total [llength $by_x]
set stripes {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    lappend stripes [lrange $by_x $start [expr {$end - 1}]]
    set start $end
}

# A stripe whose APB flops are all synchronizer first stages would end its
# APB part on one. Its first stages are swapped for APB flops of another
# stripe that has some to spare, which keeps every chain's length.
proc spare_apb {members} {
    global domain first_stages
    lmap flop $members {
        expr {$domain($flop) eq "pclk" && ![dict exists $first_stages $flop] ? $flop : [continue]}
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $stripes $chain]
    set apb_first [lmap flop $members {
        expr {$domain($flop) eq "pclk" && [dict exists $first_stages $flop] ? $flop : [continue]}
    }]
    if {![llength $apb_first] || [llength [spare_apb $members]]} {
        continue
    }
    set donor -1
    for {set other 0} {$other < $scan_chains} {incr other} {
        if {$other != $chain && [llength [spare_apb [lindex $stripes $other]]] > 1} {
            set donor $other
            break
        }
    }
    if {$donor < 0} {
        error "no chain has APB flops to spare for chain $chain"
    }
    set moved  [lindex $apb_first 0]
    set given  [lindex [spare_apb [lindex $stripes $donor]] 0]
    set donor_members [lindex $stripes $donor]
    lset donor_members [lsearch -exact $donor_members $given] $moved
    lset members [lsearch -exact $members $moved] $given
    lset stripes $donor $donor_members
    lset stripes $chain $members
}

# Spare flops hold a tied bit, which must not reach a scan output, and stay
# clear of the synchronizers. Each spare is taken out of the order and put
# back at the nearest position after the APB flops with an ordinary flop on
# either side, never last.
proc ordinary {flop} {
    expr {![dict exists $::synchronizer_stages $flop] && ![string match spare_* [$flop getName]]}
}
# In chains grouped by clock gate the order no longer follows the die, so a
# spare flop goes between the two flops nearest to it. Put into a long link
# instead, it drives half of that link and is resized by repair. A link
# inside one gate's run counts longer by a penalty, because a spare there
# splits the run into two links between clock branches.
proc nearest_link {order spare apb_count} {
    lassign [centre $spare] x y
    set best -1
    set best_length 0
    for {set position [expr {max(1, $apb_count)}]} {$position < [llength $order]} {incr position} {
        lassign [centre [lindex $order [expr {$position - 1}]]] x0 y0
        lassign [centre [lindex $order $position]] x1 y1
        set length [expr {abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y)}]
        set previous [lindex $order [expr {$position - 1}]]
        if {[clock_gate_of $previous] eq [clock_gate_of [lindex $order $position]]} {
            set length [expr {$length + [to_dbu $::spare_gate_link_penalty]}]
        }
        if {$best < 0 || $length < $best_length} {
            set best $position
            set best_length $length
        }
    }
    return [expr {max($best, 0)}]
}

proc place_spares {order apb_count} {
    set rest {}
    set spares {}
    foreach flop $order {
        if {[string match spare_* [$flop getName]]} {
            lappend spares [list $flop [llength $rest]]
        } else {
            lappend rest $flop
        }
    }
    foreach entry $spares {
        lassign $entry spare wanted
        if {$::scan_group_by_gate} {
            set wanted [nearest_link $rest $spare $apb_count]
        }
        set chosen -1
        for {set distance 0} {$chosen < 0 && $distance < [llength $rest]} {incr distance} {
            foreach position [list [expr {$wanted - $distance}] [expr {$wanted + $distance}]] {
                if {$position >= max(1, $apb_count) && $position < [llength $rest] &&
                    [ordinary [lindex $rest [expr {$position - 1}]]] && [ordinary [lindex $rest $position]]} {
                    set chosen $position
                    break
                }
            }
        }
        if {$chosen < 0} {
            error "no place for spare flop [$spare getName] in its chain"
        }
        set rest [linsert $rest $chosen $spare]
    }
    return $rest
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $stripes $chain]

    set apb  {}
    set core {}
    foreach flop $members {
        if {$domain($flop) eq "pclk"} {
            lappend apb $flop
        } else {
            lappend core $flop
        }
    }
    # A synchronizer's first stage must not drive the scan output or the
    # lockup latch at the end of the APB part, which are not flops of its own
    # clock, so a flop that is not a first stage is moved to each end.
    set ends {}
    set parts [list [stripe_order $apb] [stripe_order $core]]
    if {$scan_group_by_gate} {
        set parts [lmap part $parts {gate_groups $part}]
    }
    foreach part $parts {
        if {[llength $part]} {
            for {set last [expr {[llength $part] - 1}]} {$last >= 0 && [dict exists $first_stages [lindex $part $last]]} {incr last -1} {}
            if {$last < 0} {
                error "chain $chain has a part of synchronizer first stages only"
            }
            set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]
        }
        lappend ends {*}$part
    }
    set order [place_spares $ends [llength $apb]]
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $reports/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
        $scan_in connect $net
    }

    set previous ""
    set position 0
    foreach flop $order {
        if {$previous ne "" && $domain($previous) ne $domain($flop)} {
            # The latch holds the APB flop's bit through the high phase of
            # pclk, so the core flop can take it at the same edge in phase.
            lassign [centre $flop] x y
            set latch [new_cell $lockup_master scan_chain_${chain}_lockup $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [output_net $latch Q scan_chain_${chain}_lockup_q]
            incr lockups
        }
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN scan_chain_${chain}_$position]
        set previous $flop
        incr position
    }

    # The scan output is tied low in the RTL. It takes the last flop instead,
    # and gets its port buffer with the others before detailed placement.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_unread $tied
    }
    $scan_out connect $net

    puts $report "chain $chain [llength $order] flops, [lsort -unique [lmap flop $order {set domain($flop)}]]"
    foreach flop $order {
        puts $report "    [$flop getName]"
    }
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Loads of scan_en as synthesized (clock gate test enables, SRAM enable
# gating), found through any buffers, which the tree replaces
proc enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set onward [[$inst findITerm Y] getNet]
            lappend loads {*}[enable_loads $onward]
            [$inst findITerm A] disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $onward
        } else {
            $iterm disconnect
            lappend loads $iterm
        }
    }
    return $loads
}

# Groups of at most scan_fanout loads, cut in half across the longer side
proc clusters {loads} {
    if {[llength $loads] <= $::scan_fanout} {
        return [list $loads]
    }
    set points [lmap iterm $loads {list $iterm {*}[centre [$iterm getInst]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] \
                   [clusters [lrange $sorted $half end]]]
}

set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set loads [enable_loads $enable_net]

# Every clock gate must take scan_en on its test enable.
set gates 0
foreach iterm $loads {
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        incr gates
    }
}
set all_gates [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^ICG}]]
if {$gates != $all_gates} {
    error "[expr {$all_gates - $gates}] of $all_gates clock gates have no scan_en on their test enable"
}
foreach flop $flops {
    lappend loads [$flop findITerm SE]
}

# Levels of buffers from the leaves up, each at the centre of its loads. The
# tree's nets are kept from later repair, which would split them with
# inverter pairs.
set level 0
set buffers 0
while {[llength $loads] > $scan_fanout} {
    set drivers {}
    set group_index 0
    foreach group [clusters $loads] {
        set centres [lmap iterm $group {centre [$iterm getInst]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $group]}]
        # Buffer and net get different names, because a netlist that holds a
        # cell and a net of one name cannot be read back.
        set name scan_enable_${level}_$group_index
        set buffer [new_cell $scan_buffer scan_enable_buffer_${level}_$group_index $x $y]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend drivers [$buffer findITerm A]
        incr group_index
        incr buffers
    }
    set loads $drivers
    incr level
}
foreach iterm $loads {
    $iterm connect $enable_net
}
$enable_net setDoNotTouch 1

global_connect

set summary [open $reports/scan_stitch.rpt w]
set lengths [lmap order $chains {llength $order}]
puts $summary [format "%-32s %d" "chains" [llength $chains]]
puts $summary [format "%-32s %d to %d" "flops a chain" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $summary [format "%-32s %d" "flops" [llength $flops]]
puts $summary [format "%-32s %d" "synchronizer first stages" [dict size $first_stages]]
puts $summary [format "%-32s %d" "synchronizer stages" [dict size $synchronizer_stages]]
puts $summary [format "%-32s %d" "spare flops" [llength $spare_flops]]
puts $summary [format "%-32s %d" "lockup latches" $lockups]
puts $summary [format "%-32s %d" "clock gates on scan_en" $gates]
puts $summary [format "%-32s %d in %d levels" "scan_en buffers" $buffers $level]
close $summary

write_db $output
