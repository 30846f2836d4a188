# Coupling timing of an earlier stage

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(COUPLING_OUT)
set mode $::env(COUPLING_MODE)
set stage $::env(COUPLING_STAGE)
file mkdir $out
foreach name {COUPLING_DB COUPLING_SDC COUPLING_PLAN LEVEL_STAGES COUPLING_PLAIN COUPLING_OFF COUPLING_ON} {
    if {![file exists $::env($name)]} {
        error "calibrate: no file $::env($name) ($name)"
    }
}
if {$stage ni {placed clocked global_route}} {
    error "calibrate: unknown stage $stage, expected placed, clocked or global_route"
}
set begin [clock seconds]

# Read the stage's database and the level's layer and stage settings
read_db $::env(COUPLING_DB)
set block [ord::get_db_block]
source $::env(COUPLING_PLAN)
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
source $platform/setRC.tcl

# Estimate the wires as the stage did
switch $stage {
    placed {
        set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)
        estimate_parasitics -placement
    }
    clocked {
        set_wire_rc -clock -layer $cfg(clock.wire_layer)
        set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)
        estimate_parasitics -placement
    }
    global_route {
        # The routed database keeps the guides of the route stage's last global route, so the estimate reads them
        # without routing again. Stop where a net with a load has none, which the estimate would leave without wire.
        set routable 0
        set bare {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            incr routable
            if {![llength [$net getGuides]]} {
                lappend bare [$net getName]
            }
        }
        if {[llength $bare]} {
            error "calibrate: [llength $bare] of $routable connected nets of $::env(COUPLING_DB) have no guides,\
                first [lindex $bare 0]"
        }
        puts "calibrate: guides of all $routable connected nets read from $::env(COUPLING_DB)"
        set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer) -clock [join $cfg(route.clock_layers) -]
        estimate_parasitics -global_routing
    }
}
puts "calibrate: $stage estimates in [expr {[clock seconds] - $begin}] s"

# Keep the clocks ideal at placement, as that stage timed them; read the constraints after the estimate elsewhere,
# so that the port budgets take the estimated tree's arrival
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_constraints $::env(COUPLING_SDC)
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}

# Stop where a block has no timing view, which would leave its paths untimed
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
        error "calibrate: no Liberty view of $master, the master of [$inst getName]"
    }
}

set near_ps [expr {[info exists ::env(COUPLING_NEAR_PS)] ? $::env(COUPLING_NEAR_PS) : 100.0}]
set worst_paths [expr {[info exists ::env(COUPLING_PATHS)] ? $::env(COUPLING_PATHS) : 10}]

set summary [open $out/summary.tsv w]
puts $summary "setting\tmode\tcorner\tsetup_wns_ps\thold_wns_ps\tsetup_tns_ps\thold_tns_ps"

# Time without the router's aim, then with the coupling terms off and on
foreach {setting hook} [list plain $::env(COUPLING_PLAIN) off $::env(COUPLING_OFF) on $::env(COUPLING_ON)] {
    source $hook
    foreach corner $corners {
        set scene [list -scene $corner]
        set setup [worst_slack -max {*}$scene]
        set hold [worst_slack -min {*}$scene]
        set setup_tns [total_negative_slack -max {*}$scene]
        set hold_tns [total_negative_slack -min {*}$scene]
        puts $summary [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $setting $mode $corner $setup $hold $setup_tns $hold_tns]
        puts [format "calibrate: %s, %s, %s mode, %s: setup wns %.1f ps, hold wns %.1f ps" \
            $stage $setting $mode $corner $setup $hold]

        # List the endpoints near zero on each side
        foreach side {max min} {
            set handle [open $out/ends_${setting}_${corner}_$side.tsv w]
            puts $handle "endpoint\tslack_ps"
            set paths [find_timing_paths -path_delay $side {*}$scene -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $near_ps]
            foreach path $paths {
                puts $handle [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            }
            puts $handle "end\t[llength $paths]"
            close $handle
        }

        # Report the worst paths with their nets
        set report $out/paths_${setting}_$corner.rpt
        set handle [open $report w]
        puts $handle "stage $stage, setting $setting, $mode mode, corner $corner"
        close $handle
        report_checks -path_delay max {*}$scene -group_path_count $worst_paths -fields {nets cap slew fanout} -digits 1 >> $report
        report_checks -path_delay min {*}$scene -group_path_count $worst_paths -fields {nets cap slew fanout} -digits 1 >> $report
    }
}
puts $summary "end\t[expr {[clock seconds] - $begin}]"
close $summary
puts "calibrate: $::env(COUPLING_DB) as $stage in $mode mode took [expr {[clock seconds] - $begin}] s"
