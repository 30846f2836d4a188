# Netlist read back

source $::env(FLOW_DIR)/common/setup.tcl
set design $::env(DESIGN)
set netlist $::env(HANDOFF_NETLIST)

# Link the netlist against the cells, the macros and the engine's abstract
if {[catch {read_verilog $netlist; link_design $design} message]} {
    puts "read_back: FAIL $netlist does not link: $message"
    exit 1
}
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]

# Hold its ports to the level's own abstract
read_lef $::env(HANDOFF_LEF)
set pins {}
foreach term [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { lappend pins [$term getName] }
}
set pins [lsort $pins]
if {$ports ne $pins} {
    puts "read_back: FAIL $netlist has [llength $ports] ports, its LEF [llength $pins] signal pins, and they differ"
    exit 1
}
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict incr masters [[$inst getMaster] getName] }
}
puts "read_back: netlist $design, [llength [$block getInsts]] instances, [llength $ports] ports as in the LEF,\
    blocks: [join [lmap {name count} $masters { string cat "$count $name" }] {, }]"
