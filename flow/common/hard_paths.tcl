# Slack of a level's hard paths at one stage

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(PATHS_DB)
set block [ord::get_db_block]
source $::env(PATHS_LIST)

# Time the stage as its own report does: ideal clocks before the tree, extracted parasitics at the end
if {$::env(PATHS_STAGE) ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$::env(PATHS_STAGE) eq "placed"} {
    estimate_parasitics -placement
} elseif {[info exists ::env(PATHS_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(PATHS_SPEF)
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Registers whose names match, as path ends
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "paths: no register matches $pattern"
    }
    return $found
}

set handle [open $::env(PATHS_OUT) w]
foreach entry $hard_paths {
    lassign $entry name options
    if {[catch {eval find_timing_paths -path_delay max $options -group_path_count 1 -sort_by_slack} ends]} {
        error "paths: $name: $ends"
    }
    if {![llength $ends]} {
        error "paths: no path for $name"
    }
    set end [lindex $ends 0]
    set line [format "%s\t%s\t%.1f\t%s\t%s" $::env(PATHS_STAGE) $name [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts $handle $line
    puts "paths: $line"
}
close $handle
