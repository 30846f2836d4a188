# Block views of one corner

source $::env(FLOW_DIR)/common/setup.tcl
set out $::env(LEVEL_BUILD)
set design $::env(DESIGN)
read_db $out/placed.odb
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name ${design}_${corner} $out/views/${design}_${corner}.lib
puts "views: wrote $out/views/${design}_${corner}.lib"

# The abstract does not depend on the corner; write it with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
    puts "views: wrote $out/views/$design.lef"
}
