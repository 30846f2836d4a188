# Coupling timing of a final level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/coupling_report.tcl
set out $::env(COUPLING_OUT)
set mode $::env(COUPLING_MODE)
file mkdir $out
require_inputs coupling {COUPLING_DB COUPLING_SDC COUPLING_EXTRACT COUPLING_PLAIN COUPLING_OFF COUPLING_ON}
set begin [clock seconds]

# Read the final database, extract it and read the mode's constraints
read_db $::env(COUPLING_DB)
set block [ord::get_db_block]
extract_couplings coupling
require_block_views coupling $block

# Read the nets to follow, one a line: name and the pin or port that drives it
set watched {}
if {[info exists ::env(COUPLING_NETS)] && $::env(COUPLING_NETS) ne ""} {
    set handle [open $::env(COUPLING_NETS)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] net driver
        if {$net eq "end"} break
        set found [get_nets -quiet $net]
        if {![llength $found]} {
            error "coupling: net $net of $::env(COUPLING_NETS) is not in $::env(COUPLING_DB)"
        }
        lappend watched $net $found
    }
    close $handle
    puts "coupling: following [expr {[llength $watched] / 2}] nets"
}

# Give each followed net its worst path through it, in the settings with an aim
proc report_nets {setting corner scene} {
    global out watched
    if {![llength $watched] || $setting eq "plain"} {
        return
    }
    set handle [open $out/nets_${setting}_$corner.tsv w]
    puts $handle "net\tsetup_ps\thold_ps"
    foreach {name net} $watched {
        set slacks {}
        foreach side {max min} {
            # each path group gives its own worst path
            set found [lmap path [find_timing_paths -through $net -path_delay $side {*}$scene] {
                get_property $path slack
            }]
            lappend slacks [expr {[llength $found] ? [format %.2f [tcl::mathfunc::min {*}$found]] : "-"}]
        }
        puts $handle "$name\t[join $slacks \t]"
    }
    puts $handle "end\t[expr {[llength $watched] / 2}]"
    close $handle
}

time_settings "coupling: " "" report_nets

# Write the coupling capacitors for the noise screen once every setting is timed, from an extraction of its own
if {[info exists ::env(COUPLING_SPEF)] && $::env(COUPLING_SPEF) ne ""} {
    set written [clock seconds]
    source $::env(COUPLING_SPEF_EXTRACT)
    write_spef $::env(COUPLING_SPEF)
    puts "coupling: wrote $::env(COUPLING_SPEF) in [expr {[clock seconds] - $written}] s"
}
puts "coupling: $::env(COUPLING_DB) in $mode mode took [expr {[clock seconds] - $begin}] s"
