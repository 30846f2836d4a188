# Timing, insertion and skew of a stage at each corner

set report $out/reports/${stage}_timing.rpt
file mkdir $out/reports
set handle [open $report w]
puts $handle "stage $stage, propagated clocks, parasitics $parasitics"
foreach each $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $each] : {}}]
    with_output_to_variable latency { report_clock_latency {*}$scene -digits 1 }
    regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\s*\n\s*([-\d.]+) skew} $latency -> low high skew
    puts $handle [format "%s: setup wns %.1f ps, hold wns %.1f ps, clock pins %.1f to %.1f ps, skew %.1f ps" \
        $each [worst_slack -max {*}$scene] [worst_slack -min {*}$scene] $low $high $skew]
}
puts $handle [format "setup tns %.1f ps over the corners" [sta::total_negative_slack -max]]
close $handle
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: [exec head -[expr {[llength $corners] + 2}] $report]"
report_thresholds $block $stage
