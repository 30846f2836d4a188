# Clock insertion at the sinks

set handoff_dir [file dirname [info script]]
source $handoff_dir/load.tcl

# Take each sink's rising arrival midway between early and late, which with the symmetric derates of the
# constraints is its value without derates
proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Name the SRAMs and hardened blocks, which the timer counts among the registers
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set blocks [get_full_name [sta::db_inst_to_sta $inst]] $inst }
}

# Gather the register clock pins of each clock; clock gates are part of the tree, not its sinks
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[dict exists $blocks [get_full_name $cell]]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {!$gate} { dict lappend sinks [list $name registers] [midway $pin] }
    }
}

# Gather the clock pins of the SRAMs and hardened blocks by their master
dict for {name inst} $blocks {
    set master [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [list [get_name $clock] "$master [get_property $pin lib_pin_name]"] [midway $pin]
        }
    }
}
if {![dict size $sinks]} { error "handoff: no clock sink found" }

# Write one row for each clock and sink group
set handle [open $::env(HANDOFF_INSERTION) w]
dict for {key times} $sinks {
    lassign $key clock group
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%-8s %-6s %-22s %6d %8.1f %8.1f %8.1f" $corner $clock $group [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $handle
puts "handoff: wrote the clock insertion of [dict size $sinks] sink groups to $::env(HANDOFF_INSERTION)"
