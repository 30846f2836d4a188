# Flat timing of the whole block

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result [open $::env(FLAT_RESULT) w]
set code [dict get {slow SS typical TT fast FF} $corner]

proc note {key value} {
    global result
    puts $result "$key $value"
    flush $result
    puts "flat-timing: $key $value"
}

set_thread_count $::env(FLAT_THREADS)

# Read the cells of every threshold at the corner, then the macros' typical views. Where the kit ships two
# releases of a group, the older one is read, as at the other corners.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]]
        if {![llength $found]} {
            error "no $group $vt Liberty at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
foreach lib [lsort [glob $kit/lib/*.lib]] {
    read_liberty $lib
}

# Link the top with the engine's netlist inside every copy
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pyr_top
set engines [get_cells -filter "ref_name == pyr_engine" *]
note engines [llength $engines]

# Annotate the top and each engine copy by path
set annotated {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    lappend annotated top
}
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
    foreach engine $engines {
        read_spef -path [get_name $engine] $::env(FLAT_ENGINE_SPEF)
    }
    lappend annotated engines
}
note parasitics [expr {[llength $annotated] == 2 ? "spef" : [llength $annotated] ? [join $annotated ,] : "none"}]

# Constrain the mode, with the tree built unless the clocks are ideal
set ideal [expr {[info exists ::env(FLAT_IDEAL)] && $::env(FLAT_IDEAL) eq "1"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(FLAT_SDC)
if {$ideal} {
    note clocks ideal
} else {
    set_propagated_clock [all_clocks]
    note clocks propagated
}

# Derate the engine's memories as the engine does, since their view is typical only
set engine_macros [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $engine_macros]} {
    set_timing_derate -early 0.90 -cell_delay $engine_macros
    set_timing_derate -late 1.10 -cell_delay $engine_macros
}
foreach clock [all_clocks] {
    note period_[get_name $clock] [get_property $clock period]
}

# Count the scan inputs left untimed while shifting, such as those behind a clock gate held open by its test pin
if {$mode eq "shift"} {
    set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
    set untimed 0
    set spare 0
    foreach pin $scan_inputs {
        # A spare flop's scan input is tied low with the rest of its group and is on no chain
        if {[string match {*spare_*_flop_*/SI} [get_full_name $pin]]} {
            incr spare
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
            incr untimed
        }
    }
    note scan_inputs [expr {[llength $scan_inputs] - $spare}]
    note scan_inputs_spare $spare
    note scan_inputs_untimed $untimed
}

# Report slack of both kinds
note setup_wns [worst_slack -max]
note setup_tns [total_negative_slack -max]
note hold_wns [worst_slack -min]
note hold_tns [total_negative_slack -min]
note endpoints [llength [concat [all_outputs] [all_registers -data_pins]]]
report_checks -path_delay max -group_path_count 3 -format end > $::env(FLAT_RESULT).setup.rpt
report_checks -path_delay min -group_path_count 3 -format end > $::env(FLAT_RESULT).hold.rpt
report_checks -path_delay max -digits 1 > $::env(FLAT_RESULT).worst_setup.rpt
report_checks -path_delay min -digits 1 > $::env(FLAT_RESULT).worst_hold.rpt

# Measure the clock at every core register and memory clock pin
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) ne ""} {
    set clock [get_clocks $::env(FLAT_CLOCK)]
    set sinks [all_registers -clock $clock -clock_pins]
    set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
    set memory_pins 0
    foreach memory $memories {
        set pins [get_pins -of_objects $memory -filter "is_clock"]
        incr memory_pins [llength $pins]
        set sinks [concat $sinks $pins]
    }
    set latest ""
    set earliest ""
    set counted 0
    set unclocked 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
            incr unclocked
            continue
        }
        incr counted
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    note clock_sinks $counted
    note clock_memories [llength $memories]
    note clock_memory_pins $memory_pins
    note clock_unclocked $unclocked
    if {$counted} {
        note clock_latest [join $latest " "]
        note clock_earliest [join $earliest " "]
    }
}
note done 1
close $result
