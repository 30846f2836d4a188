# Placed timing at the slow corner

# Ideal clocks: no tree is built yet. Derates as the budget asks, 10% on the typical-only SRAMs.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
}
estimate_parasitics -placement

set report $out/reports/placed_timing.rpt
file mkdir $out/reports
set handle [open $report w]
puts $handle "corner $corner, ideal clocks, placement parasitics"
puts $handle "setup wns [format %.1f [sta::worst_slack -max]] ps"
puts $handle "setup tns [format %.1f [sta::total_negative_slack -max]] ps"
puts $handle "hold wns [format %.1f [sta::worst_slack -min]] ps"
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# List the worst paths with their logic depth
set handle [open $out/reports/worst_paths.tsv w]
puts $handle "slack_ps\tlevels\tstart\tend"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach pin [[$path path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} {
            dict set cells [get_full_name $inst] 1
        }
    }
    set levels [expr {max(0, [dict size $cells] - 2)}]
    puts $handle "[format %.1f [expr {[$path slack] * 1e12}]]\t$levels\t[get_full_name [$path startpoint]]\t[get_full_name [$path endpoint]]"
}
close $handle
puts "timing: [exec cat $report | head -4]"
report_thresholds $block placed
