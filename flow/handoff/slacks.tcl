# Port and endpoint slacks

# Write the worst setup and hold slack through every port that is not a clock source, then at every endpoint
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $::env(HANDOFF_SLACKS) w]
puts $handle "# kind\tname\tdirection\tsetup_ps\thold_ps"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts $handle [join [list port $name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
    incr ports
}
set endpoints 0
foreach pin [sta::endpoints] {
    puts $handle [join [list endpoint [get_full_name $pin] - [get_property $pin slack_max] [get_property $pin slack_min]] \t]
    incr endpoints
}
close $handle
puts "handoff: wrote the slacks of $ports ports and $endpoints endpoints to $::env(HANDOFF_SLACKS)"
