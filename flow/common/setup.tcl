# Libraries and design

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set corner [lindex $corners 0]
set corner_codes {slow SS typical TT fast FF}
set corner_code [dict get $corner_codes $corner]

set_thread_count $::env(PNR_THREADS)

# Read the technology, the cells of both thresholds and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set thresholds [expr {[info exists ::env(FLOW_THRESHOLDS)] ? [split $::env(FLOW_THRESHOLDS) ,] : {RVT LVT}}]
if {"SLVT" in $thresholds} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach lef [lsort [glob $kit/lef/*.lef]] {
    read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
    read_lef $lef
}

# Name the corners when a stage times more than one
set corner_flag {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# Read Liberty of each corner; the macros have typical views only, and a block's view names its corner
set lib_dir $platform/lib/NLDM
foreach each $corners {
    set code [dict get $corner_codes $each]
    if {[llength $corners] > 1} {
        set corner_flag [list -corner $each]
    }
    foreach vt $thresholds {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_flag [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz] 0]
        }
    }
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
    foreach lib [lsort [glob $kit/lib/*.lib]] {
        read_liberty {*}$corner_flag $lib
    }
    foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
        read_liberty {*}$corner_flag [string map [list CORNER $each] $lib]
    }
}

# Keep SLVT out of the repairs, which reach it only through the swap of failing paths
source $::env(FLOW_DIR)/common/threshold.tcl
if {"SLVT" in $thresholds} {
    set_dont_use {*_ASAP7_75t_SL}
}
