# ----------------------------------------------------------------------------
# patch_commands.tcl    Commands of a functional patch
# ----------------------------------------------------------------------------

# Every net whose pins change, for the router
set patched_nets {}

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

# Spares, their tie cells and tie nets are dont_touch, and the database
# refuses any pin change on them (ODB-0370). The mark is lifted for the one
# change and set again. A supply net is never patched.
proc patch_change {iterm net action} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object eq "NULL" || $object eq ""} {
            continue
        }
        if {[$object getTypeName] eq "dbNet"} {
            if {[$object getSigType] in {POWER GROUND}} {
                error "patch: [$object getName] is a supply net"
            }
            dict set ::patched_nets [$object getName] 1
        }
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$action eq "connect"} {
        $iterm connect $net
    } else {
        $iterm disconnect
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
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
    if {[$iterm getNet] eq $net} {
        return
    }
    if {[$iterm getNet] ne "NULL"} {
        patch_change $iterm "" disconnect
    }
    patch_change $iterm $net connect
}

proc patch_disconnect {instance_name pin} {
    set iterm [patch_pin $instance_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        patch_change $iterm "" disconnect
    }
}
