# Libraries and design

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]

set_thread_count $::env(PNR_THREADS)

# Read the technology, the cells of both thresholds and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [lsort [glob $kit/lef/*.lef]] {
    read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
    read_lef $lef
}

# Read Liberty of the corner; the macros have typical views only
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib.gz] 0]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_code}_nldm_220123.lib
foreach lib [lsort [glob $kit/lib/*.lib]] {
    read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    read_liberty $lib
}
