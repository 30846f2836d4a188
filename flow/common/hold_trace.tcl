# Hold buffer trace, one session

set job $::env(HOLD_JOB)
set database $::env(HOLD_DB)
if {![file exists $database]} {
    error "hold_trace: no database $database"
}

# Write the connectivity of a database: instances, their signal pins and the ports
proc write_netlist {block path} {
    set handle [open $path w]
    set instances 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            lappend pins [format "pin\t%s\t%s\t%s\t%s" [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $net_name]
        }
        if {![llength $pins]} continue
        puts $handle [format "inst\t%s\t%s\t%d" [$inst getName] [$master getName] [$master isBlock]]
        puts $handle [join $pins \n]
        incr instances
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $handle [format "port\t%s\t%s\t%s" [$bterm getName] [$bterm getIoType] $net_name]
        incr ports
    }
    puts $handle "end\t$instances\t$ports"
    close $handle
    puts "hold_trace: wrote $path, $instances instances, $ports ports"
}

# Connectivity alone needs no libraries, since the database holds its own cell views
if {$job eq "netlist"} {
    read_db $database
    write_netlist [ord::get_db_block] $::env(HOLD_NETLIST)
    exit 0
}

# Rename the first hold buffers of a copy, as a bad input that the trace must refuse
if {$job eq "rename"} {
    read_db $database
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set names [lrange [lsort -dictionary $names] 0 [expr {$::env(HOLD_RENAME) - 1}]]
    foreach name $names {
        [$block findInst $name] rename "pad[string range $name 4 end]"
    }
    write_db $::env(HOLD_COPY)
    puts "hold_trace: renamed [llength $names] hold buffers in $::env(HOLD_COPY)"
    exit 0
}

if {$job ne "timing"} {
    error "hold_trace: unknown job $job"
}

# Time the routed level at one corner in one mode, with its extracted parasitics
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set spef $::env(HOLD_SPEF)
if {![file exists $spef]} {
    error "hold_trace: no parasitics $spef"
}
read_db $database
set block [ord::get_db_block]
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# Stop where a macro has no timing view or the database has no hold buffer to trace
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
        error "hold_trace: no Liberty view of $master, the master of [$inst getName]"
    }
}
if {!$hold_buffers} {
    error "hold_trace: no instance named hold* in $database"
}
puts "hold_trace: $hold_buffers hold buffers, $mode mode, $corner corner"

# Write the worst early path of every endpoint, with the hold buffers that it passes
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "hold_trace: no endpoint has a hold check in $mode mode at the $corner corner"
}
set handle [open $::env(HOLD_OUT) w]
puts $handle "endpoint\tslack_ps\tstartpoint\tpath_hold_buffers"
foreach end $ends {
    set passed {}
    foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[string match hold* $name] && [lindex $passed end] ne $name} {
            lappend passed $name
        }
    }
    puts $handle [format "%s\t%.3f\t%s\t%s" [get_full_name [get_property $end endpoint]] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [expr {[llength $passed] ? [join $passed ,] : "-"}]]
}
puts $handle "end\t[llength $ends]"
close $handle
puts [format "hold_trace: %d endpoints, worst hold slack %.1f ps, $mode mode, $corner corner" [llength $ends] [worst_slack -min]]
