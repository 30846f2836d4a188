# Metal-only ECO on a routed level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/eco/edits.tcl
source $::env(ECO_EDITS)
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Count the base layers' cells, to show afterwards that none was added, moved or resized
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Cut the inputs that the fix takes from their group's tie; the spares are kept from optimization, so each
# one's mark is lifted for its edit and set again after it
foreach cut $metal_cuts {
    lassign $cut name pin tie
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no spare cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} {
        error "metal: $name/$pin is not on $tie"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
}
puts "metal: cut [llength $metal_cuts] spare inputs from their tie"

# Join the spares' pins and the registers' D pins to the fix's nets
foreach name $metal_nets {
    odb::dbNet_create $block $name
}
foreach connection $metal_connections {
    connect_pin $block {*}$connection
}
puts "metal: [llength $metal_nets] new nets, [llength $metal_connections] pins joined"
foreach name $metal_spares {
    if {![[$block findInst $name] isDoNotTouch]} {
        error "metal: spare cell $name lost its dont-touch mark"
    }
}

# Clear the wiring of every net whose pins changed
set touched {}
foreach name $metal_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    lappend touched $net
}

# The base layers stay as they were: the same cells, masters, places and orientations, fill too
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $now} {
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $places]} {
    error "metal: $changed cells differ from the start layout"
}
puts "metal: [dict size $places] cells as in the start layout"
check_placement -verbose
check_supplies $block {VDD VSS} eco

# The layout with its old wiring, before any net is held
write_def $out/unrouted.def
puts "metal: wrote $out/unrouted.def"

# Route the fix's nets and the cut tie net around every other net, held as it is
route_around_held $block $touched $out
