# Delivered constraints of one mode and corner

set handoff_dir [file dirname [info script]]
set delivered $::env(HANDOFF_DELIVER)
set mode $::env(HANDOFF_MODE)

# Name an object list as the query that finds it again; lib cells by cell name, so that any library name serves
proc object_form {items} {
    set groups {}
    foreach item $items {
        set type [sta::object_type $item]
        switch $type {
            Port { dict lappend groups get_ports [get_full_name $item] }
            Pin {
                if {[$item is_top_level_port]} {
                    dict lappend groups get_ports [get_full_name $item]
                } else {
                    dict lappend groups get_pins [get_full_name $item]
                }
            }
            Instance { dict lappend groups get_cells [get_full_name $item] }
            Net { dict lappend groups get_nets [get_full_name $item] }
            Clock { dict lappend groups get_clocks [get_name $item] }
            LibertyCell { dict lappend groups get_lib_cells "*/[get_name $item]" }
            default { error "handoff: no query form for a $type object" }
        }
    }
    set queries {}
    dict for {query names} $groups {
        set text ""
        set width 50
        foreach name [lsort -dictionary $names] {
            if {[regexp {[\s{}\\]} $name]} { error "handoff: the name '$name' can't stand in braces" }
            # Wrap long lists; a backslash and newline read as a space, in braces too
            if {$width > 100} {
                append text " \\\n   "
                set width 0
            }
            append text " $name"
            incr width [expr {[string length $name] + 1}]
        }
        lappend queries "\[$query {[string range $text 1 end]}\]"
    }
    if {[llength $queries] == 1} { return [lindex $queries 0] }
    return "\[concat [join $queries { }]\]"
}

proc word_form {word} {
    if {$word ne "" && [string is list $word]} {
        set objects 1
        foreach item $word {
            if {![sta::is_object $item]} { set objects 0; break }
        }
        if {$objects} { return [object_form $word] }
    }
    return [list $word]
}

# Split a port delay that counts from a reference pin into its parts
proc reference_delay {words} {
    set flags {}
    set minmax {}
    set clock ""
    set reference ""
    set rest {}
    set words [lassign $words command]
    while {[llength $words]} {
        set words [lassign $words word]
        switch -- $word {
            -max - -min { lappend minmax [string range $word 1 end] }
            -clock { set words [lassign $words clock] }
            -reference_pin { set words [lassign $words reference] }
            -rise - -fall - -clock_fall - -level_sensitive - -network_latency_included - -source_latency_included - -add_delay {
                lappend flags $word
            }
            default {
                if {[string match -* $word]} { error "handoff: $command option $word is not handled" }
                lappend rest $word
            }
        }
    }
    if {$reference eq ""} { return {} }
    if {[llength $rest] != 2} { error "handoff: $command with [llength $rest] positional arguments" }
    lassign $rest delay ports
    if {![llength $minmax]} { set minmax {max min} }
    if {[sta::is_object $clock]} { set clock [get_name $clock] }
    return [list $command $flags $clock [lindex $reference 0] $delay $ports $minmax]
}

# Note the constraint commands that the files give while read_sdc runs; the helper's calls come from its procs
set recorded {}
set path_delays {}
set skipped {}
set reading 0
proc note_command {command operation} {
    if {!$::reading} return
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file]} break
    }
    if {![dict exists $frame file]} return
    if {[dict exists $frame proc]} {
        if {[lindex $command 0] ne "set_propagated_clock"} {
            error "handoff: [lindex $command 0] from [dict get $frame proc] can't be carried into the delivered file"
        }
        dict incr ::skipped [dict get $frame proc]
        return
    }
    set place [list [file normalize [dict get $frame file]] [dict get $frame line]]
    set parts {}
    if {[lindex $command 0] in {set_input_delay set_output_delay}} {
        set parts [reference_delay $command]
    }
    if {[lindex $command 0] in {set_max_delay set_min_delay}} {
        lappend ::path_delays $command
    }
    if {[llength $parts]} {
        lappend ::recorded [list {*}$place reference $parts]
    } else {
        lappend ::recorded [list {*}$place plain [join [lmap word $command { word_form $word }] " "]]
    }
}
proc note_reading {command operation args} {
    set ::reading [expr {$operation eq "enter"}]
}
foreach pattern {::set_* ::create_* ::group_path ::unset_* ::remove_*} {
    foreach name [info commands $pattern] {
        trace add execution $name enter note_command
    }
}
trace add execution read_sdc {enter leave} note_reading

source $handoff_dir/load.tcl
puts "handoff: [llength $recorded] constraint commands noted"
dict for {caller count} $skipped {
    puts "handoff: left out $count set_propagated_clock calls of $caller; the delivered file propagates every clock"
}

# Take the port slacks under the project's constraints
source $handoff_dir/slacks.tcl

# Find the worst path that the port's delay times, or none where it times nothing. Paths under set_max_delay are
# left out, because they count from no clock edge.
proc worst_end {direction port minmax} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay $minmax -group_path_count 1000 -endpoint_path_count 20] {
        if {[$end is_path_delay] || ($direction eq "output" && ![$end is_output_delay])} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# The reconvergence credit that keeps a port's worst slack when one number stands for all its paths. Paths from
# registers on different clock branches get different credits, so the one with the least slack before its
# credit sets the port's figure.
proc port_credit {direction port minmax} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set bare ""
    foreach end [find_timing_paths $side $port -path_delay $minmax -group_path_count 1000 -endpoint_path_count 20] {
        if {[$end is_path_delay] || ($direction eq "output" && ![$end is_output_delay])} continue
        set slack [$end slack]
        set uncredited [expr {$slack - abs([$end crpr])}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$bare eq "" || $uncredited < $bare} { set bare $uncredited }
    }
    if {$worst eq ""} { return 0.0 }

    # The timer gives a hold path's credit as a negative number
    set sign [expr {$minmax eq "min" ? -1 : 1}]
    return [sta::time_sta_ui [expr {$sign * ($worst - $bare)}]]
}

# Restate a set_max_delay or set_min_delay from an unclocked start to each output whose delay became a number.
# The timer takes an output's budget alone into such a path, so the new bound is the project's required time
# plus the number, and the path keeps its slack.
proc restate_bounds {side values} {
    set lines {}
    dict for {value group} $values {
        foreach port $group {
            set starts {}
            foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 20] {
                if {![$end is_path_delay]} continue
                set start [$end startpoint]
                if {[$end startpoint_clock] ne "NULL"} {
                    error "handoff: a path delay from the clocked [get_full_name $start] ends at [get_full_name $port]"
                }
                set required [sta::time_sta_ui [$end data_required_time]]
                set name [get_full_name $start]
                if {![dict exists $starts $name] || $required < [lindex [dict get $starts $name] 1]} {
                    dict set starts $name [list $start $required]
                }
            }
            dict for {name entry} $starts {
                lassign $entry start required
                set flags [path_delay_flags set_${side}_delay $name]
                lappend lines [join [list set_${side}_delay [format %.3f [expr {$required + $value}]] {*}$flags \
                    -from [object_form [list $start]] -to [object_form [list $port]]] " "]
            }
        }
    }
    return $lines
}

# Find the flags of the one noted path delay whose -from names a start
proc path_delay_flags {command start} {
    set found {}
    foreach words $::path_delays {
        if {[lindex $words 0] ne $command} continue
        set from [lsearch -exact $words -from]
        if {$from < 0} continue
        if {$start ni [lmap item [lindex $words $from+1] { get_full_name $item }]} continue
        lappend found [lsearch -all -inline -regexp [lrange $words 1 end] {^-(ignore_clock_latency|reset_path|rise|fall)$}]
    }
    if {[llength $found] != 1} {
        error "handoff: [llength $found] $command commands start at $start"
    }
    return [lindex $found 0]
}

# Turn a reference-pin delay into numbers for each port. The timer takes the late clock arrival at the reference
# into an input's setup and the early one into its hold, the other way round at an output, and it credits a
# path with the reconvergence of its own clock and the reference's where the two share a branch.
proc number_delays {parts} {
    lassign $parts command flags clock reference delay ports minmax
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set lines {}
    set bounds {}
    foreach side $minmax {
        set late [expr {($direction eq "input") == ($side eq "max")}]
        set arrival [get_property $reference [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
        if {![string is double -strict $arrival]} {
            error "handoff: no rising clock arrival at [get_full_name $reference]"
        }
        set values {}
        set credited 0
        foreach port $ports {
            set credit 0.0
            set end [worst_end $direction $port $side]
            if {$end ne ""} {
                set credit [port_credit $direction $port $side]
                if {$direction eq "output"} {
                    set target [sta::time_sta_ui [$end target_clk_delay]]
                    if {abs($target - $arrival) > 0.01} {
                        error "handoff: [get_full_name $port] counts from $target ps, not from the reference's $arrival ps"
                    }
                }
            }
            if {$credit != 0.0} { incr credited }
            set value [expr {$direction eq "input" ? $delay + $arrival - $credit : $delay - $arrival - $credit}]
            dict lappend values [format %.3f $value] $port
        }
        lappend lines [format "# %g ps %s the %s clock arrival at %s, %.3f ps" $delay \
            [expr {$direction eq "input" ? "plus" : "less"}] [expr {$late ? "late" : "early"}] [get_full_name $reference] $arrival]
        if {$credited} {
            lappend lines "# and less the reconvergence credit of each port's path"
        }
        dict for {value group} $values {
            lappend lines [join [list $command -clock [list $clock] {*}$flags -$side $value [object_form $group]] " "]
        }
        if {$direction eq "output"} {
            lappend bounds {*}[restate_bounds $side $values]
        }
    }
    if {[llength $bounds]} {
        lappend lines "# A bound from an unclocked input to these outputs took their budget without the clock arrival;"
        lappend lines "# it is stated again for each output, with the number in place of the budget"
        lappend lines {*}$bounds
    }
    return $lines
}

# Find the comment block nearest above a line of a constraint file
proc comment_above {file line} {
    if {![info exists ::source_lines($file)]} {
        set handle [open $file]
        set ::source_lines($file) [split [read $handle] \n]
        close $handle
    }
    set lines $::source_lines($file)
    set index [expr {$line - 2}]
    while {$index >= 0 && ![string match "#*" [string trim [lindex $lines $index]]]} { incr index -1 }
    set block {}
    while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
        set block [linsert $block 0 [string trim [lindex $lines $index]]]
        incr index -1
    }
    return [list "$file:$index" $block]
}

# Write the delivered file: header, then each noted command under the comment that stands above it in its file
set layout_hash [lindex [exec sha256sum $layout] 0]
set parasitics_hash [lindex [exec sha256sum $parasitics] 0]
set handle [open $delivered w]
puts $handle "# Constraints of $design for integration, mode $mode, $corner corner"
puts $handle "# Generated by flow/handoff/evaluate.tcl from $constraints; do not edit"
puts $handle "# Layout $layout (sha256 $layout_hash)"
puts $handle "# Parasitics $parasitics (sha256 $parasitics_hash)"
puts $handle "# Port delays are numbers of this corner. Each counts from the clock arrival at the reference register that"
puts $handle "# the constraints chose, and an output delay is less the clock reconvergence credit of its port's path."
set shown ""
set numbered 0
foreach item $recorded {
    lassign $item file line kind content
    lassign [comment_above $file $line] key block
    if {$key ne $shown} {
        puts $handle ""
        foreach text $block { puts $handle $text }
        set shown $key
    }
    if {$kind eq "plain"} {
        puts $handle $content
    } else {
        foreach text [number_delays $content] {
            puts $handle $text
            if {![string match "#*" $text]} { incr numbered }
        }
    }
}
puts $handle ""
puts $handle "# Time the clocks on the layout's built trees"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "handoff: wrote $delivered, $numbered port delay lines as numbers"
