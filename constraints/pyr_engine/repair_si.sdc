# Engine constraints of release 1.7's repair on routes

source [file join [file dirname [info script]] func.sdc]

# Let the scan inputs arrive 25 ps before their delivered minimum. On the first merged block the chain heads that
# the top's scan inputs reach lost up to 17.8 ps of coupled hold against the engine alone, and no other
# register lost any, so only these paths take the further margin.
set scan_head_margin 25
set_input_delay {*}$outside -min [expr {-$scan_head_margin}] [get_ports scan_in*]
