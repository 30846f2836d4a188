# Coupling timing of a final level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(COUPLING_OUT)
set mode $::env(COUPLING_MODE)
file mkdir $out
foreach name {COUPLING_DB COUPLING_SDC COUPLING_EXTRACT COUPLING_PLAIN COUPLING_OFF COUPLING_ON} {
    if {![file exists $::env($name)]} {
        error "coupling: no file $::env($name) ($name)"
    }
}
set begin [clock seconds]

# Read the final database and extract its wires once, for every setting below
read_db $::env(COUPLING_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
source $::env(COUPLING_EXTRACT)
puts "coupling: extracted in [expr {[clock seconds] - $begin}] s"

# Read the mode's constraints after extraction, so that the port budgets take the routed clock arrival
set ::clock_tree_built 1
read_constraints $::env(COUPLING_SDC)
set_propagated_clock [all_clocks]

# Stop where a block has no timing view, which would leave its paths untimed
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
        error "coupling: no Liberty view of $master, the master of [$inst getName]"
    }
}

# Endpoints within this slack of zero are listed, so that a change of sign shows in the lists
set near_ps [expr {[info exists ::env(COUPLING_NEAR_PS)] ? $::env(COUPLING_NEAR_PS) : 100.0}]
set worst_paths [expr {[info exists ::env(COUPLING_PATHS)] ? $::env(COUPLING_PATHS) : 10}]

# Read the nets to follow, one a line: name and the pin or port that drives it
set watched {}
if {[info exists ::env(COUPLING_NETS)] && $::env(COUPLING_NETS) ne ""} {
    set handle [open $::env(COUPLING_NETS)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] net driver
        if {$net eq "end"} break
        set found [get_nets -quiet $net]
        if {![llength $found]} {
            error "coupling: net $net of $::env(COUPLING_NETS) is not in $::env(COUPLING_DB)"
        }
        lappend watched $net $found
    }
    close $handle
    puts "coupling: following [expr {[llength $watched] / 2}] nets"
}

# Time one setting at every corner
proc time_setting {setting} {
    global out mode corners near_ps worst_paths watched summary
    foreach corner $corners {
        set scene [list -scene $corner]
        set setup [worst_slack -max {*}$scene]
        set hold [worst_slack -min {*}$scene]
        set setup_tns [total_negative_slack -max {*}$scene]
        set hold_tns [total_negative_slack -min {*}$scene]
        puts $summary [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $setting $mode $corner $setup $hold $setup_tns $hold_tns]
        puts [format "coupling: %s, %s mode, %s: setup wns %.1f ps, hold wns %.1f ps" $setting $mode $corner $setup $hold]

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
        puts $handle "setting $setting, $mode mode, corner $corner"
        close $handle
        report_checks -path_delay max {*}$scene -group_path_count $worst_paths -fields {nets cap slew fanout} -digits 1 >> $report
        report_checks -path_delay min {*}$scene -group_path_count $worst_paths -fields {nets cap slew fanout} -digits 1 >> $report

        # Give each followed net its worst path through it
        if {[llength $watched] && $setting ne "plain"} {
            set handle [open $out/nets_${setting}_$corner.tsv w]
            puts $handle "net\tsetup_ps\thold_ps"
            foreach {name net} $watched {
                set slacks {}
                foreach side {max min} {
                    # each path group gives its own worst path
                    set found [lmap path [find_timing_paths -through $net -path_delay $side {*}$scene] {
                        get_property $path slack
                    }]
                    lappend slacks [expr {[llength $found] ? [format %.2f [tcl::mathfunc::min {*}$found]] : "-"}]
                }
                puts $handle "$name\t[join $slacks \t]"
            }
            puts $handle "end\t[expr {[llength $watched] / 2}]"
            close $handle
        }
    }
}

set summary [open $out/summary.tsv w]
puts $summary "setting\tmode\tcorner\tsetup_wns_ps\thold_wns_ps\tsetup_tns_ps\thold_tns_ps"

# Time without the router's aim, then with the coupling terms off and on
foreach {setting hook} [list plain $::env(COUPLING_PLAIN) off $::env(COUPLING_OFF) on $::env(COUPLING_ON)] {
    source $hook
    time_setting $setting
}
puts $summary "end\t[expr {[clock seconds] - $begin}]"
close $summary
puts "coupling: $::env(COUPLING_DB) in $mode mode took [expr {[clock seconds] - $begin}] s"
