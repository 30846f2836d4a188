# Limit repair on the repaired routes

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
read_db $out/repaired.odb
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQ* DFFLQ* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer) -clock [join $cfg(route.clock_layers) -]
source $::env(ECO_EXTRACT)
report_check_types -max_slew -max_capacitance -violators -digits 1

# Size or buffer the drivers near the limits, then route the changed nets again. The scan enable switches between
# shift and capture, and the sign-off judges its slews, so its case analysis is lifted for this repair; the
# repairs of the earlier stages, which saw it constant, left weak drivers in its tree.
unset_case_analysis [get_ports $cfg(eco.switching_ports)]
report_check_types -max_slew -max_capacitance -violators -digits 1
global_route -start_incremental
repair_design -slew_margin $cfg(eco.slew_margin) -cap_margin $cfg(eco.cap_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $cfg(route.droute_end_iter) -verbose 1
check_supplies $block {VDD VSS} eco

write_db $out/eco.odb
puts "routed_eco: wrote $out/eco.odb"

# Time the result under the level's constraints, with the case analysis back
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $cfg(eco.switching_ports)]
source $::env(ECO_EXTRACT)
report_check_types -max_slew -max_capacitance -violators -digits 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set stage routed_eco
set parasitics extracted
source $::env(FLOW_DIR)/common/stage_report.tcl
