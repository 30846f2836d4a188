# Threshold mix and SLVT swap

# Count the logic cells of each threshold
proc threshold_mix {block} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> code]} {
            dict incr counts [dict get {R RVT L LVT SL SLVT} $code]
        }
    }
    return $counts
}

proc report_thresholds {block stage} {
    set counts [threshold_mix $block]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set parts {}
    dict for {vt count} $counts {
        lappend parts [format "%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    }
    puts "threshold: $stage: [join $parts {, }] of $total logic cells"
    return $counts
}

# Stop when SLVT exceeds its cap of the level's logic cells
proc check_slvt_cap {block cap stage} {
    set counts [report_thresholds $block $stage]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {double([dict get $counts SLVT]) / max($total, 1)}]
    if {$share > $cap} {
        error [format "threshold: SLVT is %.1f%% of the logic cells after %s, above the cap of %.1f%%" \
            [expr {100 * $share}] $stage [expr {100 * $cap}]]
    }
}

# Swap the logic cells of paths that still fail after LVT repair to their SLVT twins, worst path first,
# until no path misses the margin or SLVT reaches the aim; sizing repair runs again after each round, and
# hold repair follows in the caller
proc swap_failing_paths {block aim margin rounds parasitics} {
    set db [ord::get_db]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -$parasitics
        set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            break
        }
        set counts [threshold_mix $block]
        set total [tcl::mathop::+ {*}[dict values $counts]]
        set room [expr {int($aim * $total) - [dict get $counts SLVT]}]
        if {$room <= 0} {
            puts "threshold: SLVT at its aim of [expr {100 * $aim}]%, [llength $ends] endpoints still within $margin ps"
            break
        }
        set round_swaps 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} continue
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL" || $inst eq ""} continue
                if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
                if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAPCELL|FILLER)} $master]} continue
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                incr round_swaps
                if {$round_swaps >= $room} break
            }
            if {$round_swaps >= $room} break
        }
        incr swapped $round_swaps
        puts "threshold: round $round swapped $round_swaps cells on [llength $ends] endpoints within $margin ps"
        if {$round_swaps == 0} {
            break
        }
        estimate_parasitics -$parasitics
        repair_timing -setup -setup_margin $margin
    }
    puts [format "threshold: %d cells swapped to SLVT, setup wns %.1f ps" $swapped [worst_slack -max]]
    return $swapped
}
