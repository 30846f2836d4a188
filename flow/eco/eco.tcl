# ECO on a routed level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/eco/edits.tcl
set out $::env(ECO_OUT)
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $out
set orients {N R0 S R180 FN MY FS MX}

# Nets that the edits make or rewire; every other net keeps its wiring
set touched {}

# Take the fillers away where the spares go
source $::env(ECO_SPARES)
foreach name $spare_fillers {
    odb::dbInst_destroy [$block findInst $name]
}
puts "eco: took away [llength $spare_fillers] fillers"

# Place each spare cell where the generated table puts it
set groups {}
foreach cell $spare_cells {
    lassign $cell name master x y orient group
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend groups $group $inst
}

# Tie every input of a group, the flop's clock too, to the group's tie cell
dict for {group insts} $groups {
    set net [odb::dbNet_create $block ${group}_tie]
    lappend touched $net
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            } elseif {[string match *_tie_* [$inst getName]]} {
                $iterm connect $net
            }
        }
    }
}
puts "eco: placed [llength $spare_cells] spare cells in [dict size $groups] groups"

# Functional edits, where the level has them: new cells beside their loads, new nets, rewired pins
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
    foreach name $eco_fillers {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
        }
    }
    foreach cell $eco_cells {
        lassign $cell name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    foreach name $eco_nets {
        odb::dbNet_create $block $name
    }
    foreach connection $eco_connections {
        connect_pin $block {*}$connection
    }

    # Reroute every net whose pins changed
    foreach name $eco_touched {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        lappend touched $net
    }
    puts "eco: [llength $eco_cells] functional cells, [llength $eco_nets] new nets, [llength $eco_touched] nets rewired"
}

# Supplies, fill and legality
global_connect
filler_placement $cfg(finish.fillers)
check_placement -verbose
check_supplies $block {VDD VSS} eco

# The layout with its old wiring, before any net is held
write_def $out/unrouted.def
puts "eco: wrote $out/unrouted.def"

# Route the new and rewired nets around every other net, held as it is
route_around_held $block $touched $out
