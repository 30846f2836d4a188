# Synthesis of one level

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set kit      $::env(KIT_DIR)
set lib_dir  $platform/lib/NLDM

# Standard cells at SS: RVT first, so that flops and clock buffers are RVT, then LVT
# logic. Only RVT brings its sequential library, so every flop has its scan twin in it.
set liberty {}
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    if {$vt eq "RVT"} {
        lappend liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    }
}
foreach file $liberty {
    read_liberty $file
}

# Read the macros last, since the first library sets the units
foreach file [lsort [glob $kit/lib/*.lib]] {
    read_liberty $file
}

# Keep out the flops without a scan twin, latches, scan flops and the congested small cells
set_dont_use {
    DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R
    DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R SDF*_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Keep registers one to one with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Read the sources; a hardened level below stays an instance
foreach box [split [string trim $::env(SYNTH_BLACKBOX)]] {
    if {$box ne ""} {
        read_rtl -blackbox $box
    }
}
foreach include [split [string trim $::env(SYNTH_INCLUDE)]] {
    if {$include ne ""} {
        read_rtl -include $include
    }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Keep instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Clock gates inferred for registers whose enable no gate covers, where a level asks for them: the cell and the
# fewest bits that share an enable; the gates' test enable is the level's scan enable port
if {[info exists ::env(SYNTH_CLOCK_GATE_CELL)] && $::env(SYNTH_CLOCK_GATE_CELL) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
        {*}[expr {[info exists ::env(SYNTH_CLOCK_GATE_OPTIONS)] ? $::env(SYNTH_CLOCK_GATE_OPTIONS) : ""}]
}

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
