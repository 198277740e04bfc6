# ----------------------------------------------------------------------------
# eco.tcl    Metal and via change on the routed base layout
# ----------------------------------------------------------------------------

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Base wiring
# ----------------------------------------------------------------------------

# Opcodes and coordinates of every net's wire, in database order
proc wire_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set words {}
        for {set index 0} {$index < [$wire count]} {incr index} {
            lappend words [$wire getOpcode $index] [$wire getData $index]
        }
        dict set signatures [$net getName] $words
    }
    return $signatures
}

set base_wires [wire_signatures]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

source flow/patch_commands.tcl

# ----------------------------------------------------------------------------
# Edits and global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(FLOW_PATCH)

# Only the wires of nets whose pins changed are removed, and the router
# keeps the others where it can.
foreach name [dict keys $patched_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/eco_antennas.rpt
report_route $reports/eco_drc.rpt $reports/eco_route.rpt

# ----------------------------------------------------------------------------
# Nets that routing changed
# ----------------------------------------------------------------------------

set eco_wires [wire_signatures]
set changed {}
foreach name [lsort -unique [concat [dict keys $base_wires] [dict keys $eco_wires]]] {
    if {![dict exists $base_wires $name] || ![dict exists $eco_wires $name]
        || [dict get $base_wires $name] ne [dict get $eco_wires $name]} {
        lappend changed $name
    }
}
set others {}
foreach name $changed {
    if {![dict exists $patched_nets $name]} {
        lappend others $name
    }
}

set report [open $reports/eco_nets.rpt w]
puts $report [format "%-24s %8d" "patched nets" [dict size $patched_nets]]
puts $report [format "%-24s %8d" "changed nets" [llength $changed]]
puts $report [format "%-24s %8d" "other changed nets" [llength $others]]
foreach name [lsort [dict keys $patched_nets]] {
    puts $report "patched $name"
}
foreach name $others {
    puts $report "other $name"
}
close $report

write_db $output
