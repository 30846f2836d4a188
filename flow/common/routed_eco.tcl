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

# Apply the noise screen's cures, where a level names them: a stronger driver, or a cure buffer before the
# receivers, for each net over its receivers' noise immunity
proc apply_noise_cures {path} {
    set handle [open $path]
    set rows {}
    set closed 0
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string match "net	*" $line]} continue
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end"} {
            if {[lindex $fields 1] != [llength $rows]} {
                error "routed_eco: $path closes on [lindex $fields 1] cures, but holds [llength $rows]"
            }
            set closed 1
            break
        }
        lappend rows $fields
    }
    close $handle
    if {!$closed} {
        error "routed_eco: $path has no closing line"
    }
    set count 0
    foreach fields $rows {
        lassign $fields net kind driver
        set cure [lindex $fields end-2]
        if {[regexp {^stronger driver (\S+)$} $cure -> cell]} {
            set inst [lindex [split $driver /] 0]
            if {![replace_cell [get_cells $inst] [get_lib_cells */$cell]]} {
                error "routed_eco: $inst of net $net did not take $cell"
            }
        } elseif {[regexp {^cure buffer (\S+)(?: at each of (\d+) receivers)?$} $cure -> cell each]} {
            # one buffer before all receivers, or one before each receiver cell where they lie apart
            set groups [dict create]
            foreach receiver [regexp -all -inline {\S+ \([^)]*\)} [lindex $fields end]] {
                set pin [lindex $receiver 0]
                set owner [expr {$each eq "" ? "all" : [string range $pin 0 [string last / $pin]-1]}]
                dict lappend groups $owner [get_pins $pin]
            }
            if {$each ne "" && [dict size $groups] != $each} {
                error "routed_eco: net $net names [dict size $groups] receiver cells for $each cure buffers"
            }
            dict for {owner pins} $groups {
                insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins $pins -buffer_name noise_cure \
                    -net_name noise_cure
            }
        } else {
            error "routed_eco: no cure that this stage can lay for net $net: $cure"
        }
        incr count
    }
    puts "routed_eco: $count noise cures from $path"
}
if {[info exists ::env(ECO_CURES)] && $::env(ECO_CURES) ne ""} {
    apply_noise_cures $::env(ECO_CURES)
}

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
