# Coupled timing reports

# Stop on a missing input, named by its variable
proc require_inputs {prefix names} {
    foreach name $names {
        if {![file exists $::env($name)]} {
            error "$prefix: no file $::env($name) ($name)"
        }
    }
}

# Extract the routed wires once with couplings by net pair, for every setting
proc extract_couplings {prefix} {
    global begin
    uplevel #0 {
        source $platform/setRC.tcl
        source $::env(COUPLING_EXTRACT)
    }
    puts "$prefix: extracted in [expr {[clock seconds] - $begin}] s"

    # Read the constraints after extraction, so that the port budgets take the routed clock arrival
    set ::clock_tree_built 1
    read_constraints $::env(COUPLING_SDC)
    set_propagated_clock [all_clocks]
}

# Stop where a block has no timing view, which would leave its paths untimed
proc require_block_views {prefix block} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
            error "$prefix: no Liberty view of $master, the master of [$inst getName]"
        }
    }
}

# Time one setting at every corner
proc report_setting {summary setting log title extra} {
    global out mode corners

    # Endpoints within this slack of zero are listed, so that a change of sign shows in the lists
    set near_ps [expr {[info exists ::env(COUPLING_NEAR_PS)] ? $::env(COUPLING_NEAR_PS) : 100.0}]
    set worst_paths [expr {[info exists ::env(COUPLING_PATHS)] ? $::env(COUPLING_PATHS) : 10}]

    foreach corner $corners {
        set scene [list -scene $corner]
        set setup [worst_slack -max {*}$scene]
        set hold [worst_slack -min {*}$scene]
        set setup_tns [total_negative_slack -max {*}$scene]
        set hold_tns [total_negative_slack -min {*}$scene]
        puts $summary [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $setting $mode $corner $setup $hold $setup_tns $hold_tns]
        flush $summary
        puts [format "%s%s, %s mode, %s: setup wns %.1f ps, hold wns %.1f ps" $log $setting $mode $corner $setup $hold]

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
        puts $handle "${title}setting $setting, $mode mode, corner $corner"
        close $handle
        report_checks -path_delay max {*}$scene -group_path_count $worst_paths -fields {nets cap slew fanout} -digits 1 >> $report
        report_checks -path_delay min {*}$scene -group_path_count $worst_paths -fields {nets cap slew fanout} -digits 1 >> $report

        if {$extra ne ""} {
            {*}$extra $setting $corner $scene
        }
    }
}

# Time without the router's aim, then with the coupling terms off and on
# Each progress line starts with log and each path report's title with title. A script's own reports of a corner
# go in extra, a command that is given the setting, the corner and its scene options.
proc time_settings {log title {extra ""}} {
    global out begin
    set summary [open $out/summary.tsv w]
    puts $summary "setting\tmode\tcorner\tsetup_wns_ps\thold_wns_ps\tsetup_tns_ps\thold_tns_ps"
    foreach {setting hook} [list plain $::env(COUPLING_PLAIN) off $::env(COUPLING_OFF) on $::env(COUPLING_ON)] {
        # The hooks run at global level, as they would in a flow script
        uplevel #0 [list source $hook]
        report_setting $summary $setting $log $title $extra
    }
    puts $summary "end\t[expr {[clock seconds] - $begin}]"
    close $summary
}
