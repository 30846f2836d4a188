# Merged block timing with coupling

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set job $::env(MERGED_JOB)
set begin [clock seconds]

# Stop on any cell whose master has signal pins but no timing view, which would leave its paths untimed
proc check_views {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    set missing {}
    dict for {name count} $masters {
        set master [[ord::get_db] findMaster $name]
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals && ![llength [get_lib_cells -quiet */$name]]} {
            lappend missing "$name ($count)"
        }
    }
    if {[llength $missing]} {
        error "merged: no Liberty view of [join $missing {, }]"
    }
    puts "merged: [dict size $masters] masters, each with a timing view where it has signal pins"
}

# Build the database from the merged DEF
if {$job eq "database"} {
    read_def $::env(MERGED_DEF)
    set block [ord::get_db_block]
    check_views $block
    set nets [$block getNets]
    set unrouted 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "merged: [llength [$block getInsts]] instances, [llength $nets] nets, [llength [$block getBTerms]] ports,\
        $unrouted connected signal nets without wires"
    if {$unrouted} {
        error "merged: $unrouted connected signal nets have no wires"
    }
    write_db $::env(MERGED_DB)
    write_verilog $::env(MERGED_NETLIST)
    puts "merged: wrote $::env(MERGED_DB) and $::env(MERGED_NETLIST) in [expr {[clock seconds] - $begin}] s"
    exit 0
}

source $::env(FLOW_DIR)/common/coupling_report.tcl
set out $::env(COUPLING_OUT)
set mode $::env(COUPLING_MODE)
file mkdir $out
require_inputs merged {MERGED_DB COUPLING_SDC COUPLING_EXTRACT COUPLING_PLAIN COUPLING_OFF COUPLING_ON}

# Read the merged database, extract it and read the top's constraints
read_db $::env(MERGED_DB)
set block [ord::get_db_block]
check_views $block
extract_couplings merged

# Derate the engines' memories as the engine's own constraints do, because their view is typical only and those
# constraints do not apply inside the flat block
set engine_macros [get_lib_cells -quiet */fakeram7_128x64]
if {![llength $engine_macros]} {
    error "merged: no view of the engine's memory fakeram7_128x64"
}
set_timing_derate -early 0.90 -cell_delay $engine_macros
set_timing_derate -late 1.10 -cell_delay $engine_macros

# Collect the clock's sinks: every register clock pin and every macro clock pin
set clock_name [expr {[info exists ::env(MERGED_CLOCK)] ? $::env(MERGED_CLOCK) : "clk"}]
set clock [get_clocks $clock_name]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    lappend sinks $pin register
}
foreach memory [get_cells -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
        lappend sinks $pin macro
    }
}
puts "merged: [expr {[llength $sinks] / 2}] sinks of $clock_name"

# Write the late rising arrival of the clock at each sink
proc report_clock {setting corner scene} {
    global out sinks clock_name
    set handle [open $out/clock_${setting}_$corner.tsv w]
    puts $handle "sink\tkind\tarrival_ps"
    set head "($clock_name ^) r "
    set counted 0
    foreach {pin kind} $sinks {
        with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            set late -
        }
        puts $handle "[get_full_name $pin]\t$kind\t$late"
        incr counted
    }
    puts $handle "end\t$counted"
    close $handle
}

time_settings "merged: " "" report_clock
puts "merged: $::env(MERGED_DB) in $mode mode took [expr {[clock seconds] - $begin}] s"
