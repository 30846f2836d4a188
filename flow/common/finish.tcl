# Fill, final database and parasitics

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
set design $::env(DESIGN)
read_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$out/routed.odb"}]
if {[info exists ::env(AIM_OFF_HOOK)] && $::env(AIM_OFF_HOOK) ne ""} {
    source $::env(AIM_OFF_HOOK)
}
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set block [ord::get_db_block]

# Fill every gap in the rows; the taps stay where they are
filler_placement $cfg(finish.fillers)
global_connect
check_placement -verbose
check_supplies $block {VDD VSS} finish

# Write the layout before extraction, which drops the router's patches
file mkdir $out/final
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v
puts "finish: wrote $out/final/$design.odb, .def and .v"

# ASAP7 has one set of extraction rules, so every corner's file holds the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach each {slow typical fast} {
    write_spef $out/final/${design}_$each.spef
}
puts "finish: wrote the parasitics of each corner"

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
