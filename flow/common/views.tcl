# Block views of one corner

source $::env(FLOW_DIR)/common/setup.tcl
set out $::env(LEVEL_BUILD)
set design $::env(DESIGN)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out/views"}]

# A routed layout is timed on its extracted parasitics and propagated clocks, a placed one on estimates
if {[info exists ::env(VIEW_DB)]} {
    read_db $::env(VIEW_DB)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_db $out/placed.odb
    read_sdc $::env(VIEW_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# A level laid out under the router's aim must have it off in the database that its views come from
if {[info exists ::env(AIM_CHECK_HOOK)] && $::env(AIM_CHECK_HOOK) ne ""} {
    source $::env(AIM_CHECK_HOOK)
}

file mkdir $views
write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib
puts "views: wrote $views/${design}_${corner}.lib"

# The abstract does not depend on the corner; write it with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
