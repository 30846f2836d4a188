# Timing repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
read_db $out/routed.odb
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set block [ord::get_db_block]

# Repair to the level's repair constraints, which may add margins to the delivered ones
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(REPAIR_SDC)] ? $::env(REPAIR_SDC) : $::env(SDC)}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQ* DFFLQ* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer) -clock [join $cfg(route.clock_layers) -]

# Repair, route and extract again until the rounds end
source $::env(ROUTED_REPAIR)
check_placement -verbose
check_supplies $block {VDD VSS} repair

write_db $out/repaired.odb
puts "routed_repair: wrote $out/repaired.odb"

if {[info exists ::env(REPAIR_SDC)] && $::env(REPAIR_SDC) ne $::env(SDC)} {
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
}

set stage routed_repair
set parasitics extracted
source $::env(FLOW_DIR)/common/stage_report.tcl
