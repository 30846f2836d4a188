# Coupling timing of an earlier stage

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/coupling_report.tcl
set out $::env(COUPLING_OUT)
set mode $::env(COUPLING_MODE)
set stage $::env(COUPLING_STAGE)
file mkdir $out
require_inputs calibrate {COUPLING_DB COUPLING_SDC COUPLING_PLAN LEVEL_STAGES COUPLING_PLAIN COUPLING_OFF COUPLING_ON}
if {$stage ni {placed clocked global_route}} {
    error "calibrate: unknown stage $stage, expected placed, clocked or global_route"
}
set begin [clock seconds]

# Read the stage's database and the level's layer and stage settings
read_db $::env(COUPLING_DB)
set block [ord::get_db_block]
source $::env(COUPLING_PLAN)
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
source $platform/setRC.tcl

# Estimate the wires as the stage did
switch $stage {
    placed {
        set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)
        estimate_parasitics -placement
    }
    clocked {
        set_wire_rc -clock -layer $cfg(clock.wire_layer)
        set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)
        estimate_parasitics -placement
    }
    global_route {
        # The routed database keeps the guides of the route stage's last global route, so the estimate reads them
        # without routing again. Stop where a net with a load has none, which the estimate would leave without wire.
        set routable 0
        set bare {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            incr routable
            if {![llength [$net getGuides]]} {
                lappend bare [$net getName]
            }
        }
        if {[llength $bare]} {
            error "calibrate: [llength $bare] of $routable connected nets of $::env(COUPLING_DB) have no guides,\
                first [lindex $bare 0]"
        }
        puts "calibrate: guides of all $routable connected nets read from $::env(COUPLING_DB)"
        set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer) -clock [join $cfg(route.clock_layers) -]
        estimate_parasitics -global_routing
    }
}
puts "calibrate: $stage estimates in [expr {[clock seconds] - $begin}] s"

# Keep the clocks ideal at placement, as that stage timed them; read the constraints after the estimate elsewhere,
# so that the port budgets take the estimated tree's arrival
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_constraints $::env(COUPLING_SDC)
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
require_block_views calibrate $block

time_settings "calibrate: $stage, " "stage $stage, "
puts "calibrate: $::env(COUPLING_DB) as $stage in $mode mode took [expr {[clock seconds] - $begin}] s"
