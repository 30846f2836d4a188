# Paths through the spare gates of a metal-only fix

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_db $::env(FIX_DB)
set block [ord::get_db_block]
source $::env(ECO_EDITS)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach each $corners {
    read_spef -corner $each [string map [list CORNER $each] $::env(FIX_SPEF)]
}

# Report each new net's wire and the worst setup path at the slow corner and hold path at the fast one
foreach name $metal_touched {
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" || $wire eq "" ? 0 : [$wire getLength] / 1000.0}]
    puts [format "fix_paths: net %s wire %.2f um" $name $length]
}
foreach name $metal_spares {
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set setup [get_property [lindex [find_timing_paths -through $output -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $output -path_delay min -corner fast] 0] slack]
    puts [format "fix_paths: %s setup slack %.1f ps at slow, hold slack %.1f ps at fast" $name $setup $hold]
    report_checks -through $output -path_delay max -corner slow -fields {cap slew} -digits 1
    report_checks -through $output -path_delay min -corner fast -fields {cap slew} -digits 1
}
