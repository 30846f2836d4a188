# Global and detailed routing

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
read_db $out/clocked.odb
source $out/floorplan/plan.tcl
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQ* DFFLQ* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Mark the spare flops, which stayed free through the clock stage for the tree builder
if {[info exists cfg(spares.reach)]} {
    source $::env(FLOW_DIR)/common/spares.tcl
    mark_spare_flops $block
}

# Route on the grid and judge congestion
set_global_routing_layer_adjustment $cfg(route.min_layer)-$cfg(route.max_layer) $cfg(route.layer_adjustment)
set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer) -clock [join $cfg(route.clock_layers) -]
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route
set parasitics global_route
source $::env(FLOW_DIR)/common/stage_report.tcl

# Repair on the global routes and route the changes again, to margins that a level's repair constraints may add
global_route -start_incremental
if {[info exists ::env(REPAIR_SDC)] && $::env(REPAIR_SDC) ne $::env(SDC)} {
    read_constraints $::env(REPAIR_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $cfg(repair.route_setup_margin)
# where a level recovers power, the slack beyond the margin goes to smaller cells on the global routes
if {[info exists cfg(repair.recover_power)]} {
    repair_timing -recover_power $cfg(repair.recover_power) -setup_margin $cfg(repair.route_setup_margin)
}
if {[info exists cfg(threshold.slvt_aim)]} {
    swap_failing_paths $block $cfg(threshold.slvt_aim) $cfg(repair.route_setup_margin) $cfg(threshold.rounds) global_routing
}
repair_timing -hold -hold_margin $cfg(repair.hold_margin) -setup_margin 0
detailed_placement
check_placement -verbose
if {[info exists cfg(threshold.slvt_aim)]} {
    check_slvt_cap $block $cfg(threshold.slvt_cap) route
}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt
global_connect
if {[info exists ::env(REPAIR_SDC)] && $::env(REPAIR_SDC) ne $::env(SDC)} {
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing
set stage repaired
source $::env(FLOW_DIR)/common/stage_report.tcl

# ASAP7 has no antenna rules, so the check is kept and no diode is needed
check_antennas -verbose

detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $cfg(route.droute_end_iter) -verbose 1
check_supplies $block {VDD VSS} route

write_db $out/routed.odb
puts "route: wrote $out/routed.odb"
