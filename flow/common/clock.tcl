# Clock tree and timing repair

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
read_db $out/placed.odb
source $out/floorplan/plan.tcl
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set block [ord::get_db_block]

read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cfg(clock.wire_layer)
set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)
set_dont_use {DFFHQ* DFFLQ* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
estimate_parasitics -placement

# Where a level gates its macro clocks, each gate stands beside its macro and joins the tree after it is built
set macro_gates {}
if {[info exists cfg(clock.macro_gates)] && $cfg(clock.macro_gates)} {
    source $::env(FLOW_DIR)/common/clock_sinks.tcl
    source $::env(FLOW_DIR)/common/macro_gates.tcl
    set macro_gates [hold_macro_gates $block $cfg(clock.sram_masters) $cfg(clock.sram_clock_pin)]
    puts "clock: [llength $macro_gates] macro clock gates held off the tree"
}

# Take the SRAM clock pins off the clock, so that the tree builder makes no separate macro tree for them
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cfg(clock.sram_masters)} continue
    set iterm [$inst findITerm $cfg(clock.sram_clock_pin)]
    if {[lsearch -index 2 $macro_gates $inst] >= 0} continue
    lappend srams [list $inst [$iterm getNet]]
    $iterm disconnect
}
puts "clock: [llength $srams] SRAM clock pins held off the tree"

# Build the level's own trunk, if it has one, and the trees below it
set tree_options [list -buf_list $cfg(clock.buffers) -root_buf $cfg(clock.root_buffer) -no_inverters \
    -max_skew $cfg(clock.max_skew) -max_slew $cfg(clock.max_slew) -sink_clustering_size $cfg(clock.leaf_registers)]
if {!$cfg(clock.sink_insertion)} {
    lappend tree_options -no_insertion_delay
}
if {[info exists cfg(clock.trunk)] && $cfg(clock.trunk)} {
    source $::env(LEVEL_FLOW)/trunk.tcl
    set drive [build_trunk $block $cfg(clock.trunk_clock) $cfg(clock.trunk_buffer) $cfg(clock.trunk_spacing)]
    build_h $block $drive $cfg(clock.h_master) $cfg(clock.h_pin) $cfg(clock.trunk_buffer) $cfg(clock.trunk_spacing)
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        if {[regexp {^clock_(trunk|h\d+)_} [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }

    # Build the trees behind the clock gates first, so that the tree from the drive point balances their delay
    set gated {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gated [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    clock_tree_synthesis {*}$tree_options -clk_nets $gated
    clock_tree_synthesis {*}$tree_options -clk_nets [list [$drive getName] {*}$cfg(clock.other_clocks)]
} else {
    clock_tree_synthesis {*}$tree_options
}

source $::env(FLOW_DIR)/common/clock_sinks.tcl
hang_srams $block $srams $cfg(clock.sram_buffer)
if {[llength $macro_gates]} {
    hang_macro_gates $block $macro_gates $cfg(clock.macro_gate_cell) $cfg(clock.macro_gate_levels)
}
global_connect
detailed_placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair limits, setup and then hold at every loaded corner
repair_design
repair_timing -setup -setup_margin $cfg(repair.setup_margin)
if {[info exists cfg(threshold.slvt_aim)]} {
    swap_failing_paths $block $cfg(threshold.slvt_aim) $cfg(repair.setup_margin) $cfg(threshold.rounds) placement
}
repair_timing -hold -hold_margin $cfg(repair.hold_margin) -setup_margin 0
detailed_placement
check_placement -verbose
check_supplies $block {VDD VSS} clock
if {[info exists cfg(threshold.slvt_aim)]} {
    check_slvt_cap $block $cfg(threshold.slvt_cap) clock
}

write_db $out/clocked.odb
puts "clock: wrote $out/clocked.odb"

set stage clocked
set parasitics placement
source $::env(FLOW_DIR)/common/stage_report.tcl
