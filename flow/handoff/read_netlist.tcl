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

# Hold the scan chain and spare tables to the netlist: every instance named, its master, and each chain's positions
if {[info exists ::env(HANDOFF_TABLES)]} {
    foreach table $::env(HANDOFF_TABLES) {
        if {[catch {open $table} handle]} {
            puts "read_back: FAIL $table does not open: $handle"
            exit 1
        }
        set rows [lmap line [split [read $handle] \n] {
            if {[string trim $line] eq "" || [string match "#*" $line]} continue
            set line
        }]
        close $handle
        set header [split [lindex $rows 0] \t]
        set name_column [lsearch -exact $header flop]
        if {$name_column < 0} { set name_column [lsearch -exact $header cell] }
        set master_column [lsearch -exact $header master]
        set chain_column [lsearch -exact $header chain]
        set position_column [lsearch -exact $header position]
        if {$name_column < 0 || [llength $rows] < 2} {
            puts "read_back: FAIL $table has no flop or cell column, or no rows"
            exit 1
        }

        set problems {}
        set seen {}
        set chains {}
        foreach row [lrange $rows 1 end] {
            set fields [split $row \t]
            if {[llength $fields] != [llength $header]} {
                lappend problems "a row with [llength $fields] fields, not [llength $header]: $row"
                continue
            }
            set name [lindex $fields $name_column]
            if {[dict exists $seen $name]} { lappend problems "$name listed twice" }
            dict set seen $name 1
            # A chain that runs through a hardened block is named by the block's scan input pin and has no position
            set position [expr {$position_column >= 0 ? [lindex $fields $position_column] : ""}]
            if {$position eq "-"} {
                set inst [$block findInst [file dirname $name]]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [$inst findITerm [file tail $name]] eq "NULL"} {
                    lappend problems "no block pin $name in the netlist"
                }
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "no instance $name in the netlist"
                continue
            }
            if {$master_column >= 0 && [[$inst getMaster] getName] ne [lindex $fields $master_column]} {
                lappend problems "$name is a [[$inst getMaster] getName], not a [lindex $fields $master_column]"
            }
            if {$chain_column >= 0 && $position ne ""} {
                dict lappend chains [lindex $fields $chain_column] $position
            }
        }

        # Check that each chain's positions run from 0 without a gap
        dict for {chain positions} $chains {
            set expected {}
            for {set index 0} {$index < [llength $positions]} {incr index} { lappend expected $index }
            if {[catch {lsort -integer $positions} sorted] || $sorted ne $expected} {
                lappend problems "chain $chain does not hold the positions 0 to [expr {[llength $positions] - 1}] once each"
            }
        }
        if {[llength $problems]} {
            puts "read_back: FAIL $table: [llength $problems] problems, such as [lindex $problems 0]"
            exit 1
        }
        set counted [expr {[dict size $chains] ? ", [dict size $chains] chains of flops" : ""}]
        puts "read_back: table $table, [expr {[llength $rows] - 1}] rows$counted, every name found in the netlist of $design"
    }
}
