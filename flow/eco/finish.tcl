# Final database of an ECO'd level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(ECO_OUT)
set design $::env(DESIGN)
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Keep the spares from any later optimization
set spares [get_cells spare_*]
set_dont_touch $spares
puts "eco: [llength $spares] spare cells kept from optimization"

# Judge the spliced layout as it stands: placement, supplies, wiring and the router's rules
check_placement -verbose
check_supplies $block {VDD VSS} eco
set opens [check_wiring]
if {$opens > 0} {
    error "eco: $opens wiring faults in the spliced layout"
}
file mkdir $out/reports
set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer)
with_output_to_variable text { detailed_route -check_only -output_drc $out/reports/eco_drc.rpt }
if {![regexp {Number of violations = (\d+)} $text -> violations]} {
    error "eco: the router's check gave no count of violations"
}
puts "eco: the router counts $violations violations in the spliced layout"
if {$violations != 0} {
    error "eco: the spliced layout breaks the router's rules, see $out/reports/eco_drc.rpt"
}

# Write the layout before extraction
file mkdir $out/final
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v
puts "eco: wrote $out/final/$design.odb, .def and .v"

# ASAP7 has one set of extraction rules, so every corner's file holds the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach each {slow typical fast} {
    write_spef $out/final/${design}_$each.spef
}

# Time the final layout on its parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach each $corners {
    read_spef -corner $each $out/final/${design}_$each.spef
}
set stage final
set parasitics extracted
source $::env(FLOW_DIR)/common/stage_report.tcl
