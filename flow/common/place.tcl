# Placement with scan stitched

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
read_db $out/floorplan.odb
source $out/floorplan/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)
# Scan flops may be resized; plain flops, latches and clock gates stay out
set_dont_use {DFFHQ* DFFLQ* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Place once for the chain order
global_placement -density $cfg(placement.density) -skip_io
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Place again by timing, then buffer and legalize
global_placement -timing_driven -density $cfg(placement.density)
estimate_parasitics -placement
set_max_fanout $cfg(placement.max_fanout) [current_design]

# Give every switching input a buffer of its own, which sign-off asks of each port, and the outputs where a level asks
buffer_ports -inputs
if {[info exists cfg(placement.buffer_outputs)] && $cfg(placement.buffer_outputs)} {
    buffer_ports -outputs
}

# Build the scan-enable tree by region before the repairs, which keep it from here on
source $::env(FLOW_DIR)/common/enable_tree.tcl
build_enable_tree $block $cfg(scan.enable) $cfg(scan.enable_leaf_buffer) $cfg(scan.enable_trunk_buffer) \
    $cfg(scan.enable_leaf_size) $cfg(scan.enable_fanout)
global_connect

# Hold the port buffers where a level asks, since setup repair may take them out again
if {[info exists cfg(placement.keep_port_buffers)] && $cfg(placement.keep_port_buffers)} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}

repair_design -case_ports
if {$cfg(placement.repair_timing)} {
    repair_timing -setup -setup_margin $cfg(placement.setup_margin)
}
if {[info exists cfg(threshold.slvt_aim)]} {
    swap_failing_paths $block $cfg(threshold.slvt_aim) $cfg(placement.setup_margin) $cfg(threshold.rounds) placement
    check_slvt_cap $block $cfg(threshold.slvt_cap) place
}
detailed_placement
check_placement -verbose
check_macros $block
check_supplies $block {VDD VSS} place
check_endpoints

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
puts "place: wrote $out/placed.odb, $out/placed.def and $out/placed.v"

source $::env(FLOW_DIR)/common/timing_report.tcl
