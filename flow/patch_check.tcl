# ----------------------------------------------------------------------------
# patch_check.tcl    Functional patch applied to the base, netlist written
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

proc patch_pin {instance_name pin} {
    set instance [$::block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "patch: no instance $instance_name"
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $instance_name has no pin $pin"
    }
    return $iterm
}

proc patch_net {name} {
    if {[$::block findNet $name] eq "NULL"} {
        odb::dbNet_create $::block $name
    }
}

proc patch_connect {instance_name pin net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name"
    }
    set iterm [patch_pin $instance_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc patch_disconnect {instance_name pin} {
    set iterm [patch_pin $instance_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}

source $::env(PATCH_FILE)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical_masters $::env(FLOW_OUTPUT)
