# Stage checks on broken inputs

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
set broken $::env(BROKEN_DIR)
file mkdir $broken
read_db $out/placed.odb
set block [ord::get_db_block]
set caught 0

# Expect each check to stop on its fault
proc expect_failure {what script} {
    global caught
    if {[catch {uplevel #0 $script} message]} {
        puts "checks_fail: $what failed as it must: $message"
        incr caught
    } else {
        puts "checks_fail: MISS $what passed"
    }
}

# A constraint on a port that the design lacks
set sdc [open $broken/unmatched.sdc w]
puts $sdc "set_input_delay -clock clk 100 \[get_ports no_such_port\]"
close $sdc
read_constraints $::env(SDC)
expect_failure "a constraint that matches nothing" { read_constraints $broken/unmatched.sdc }

# An output whose delay is taken away
unset_output_delay -clock clk [get_ports $::env(UNTIMED_PORT)]
expect_failure "an unconstrained endpoint" { check_endpoints }

# A macro pushed past the core's edge
set macro [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] 0]
$macro setPlacementStatus PLACED
$macro setLocation 0 0
$macro setPlacementStatus FIRM
expect_failure "an illegal macro" { check_macros $block }

# A cell taken off its supply
foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
        $pin disconnect
        break
    }
}
expect_failure "an unconnected supply" { check_supplies $block {VDD VSS} place }

puts "checks_fail: $caught of 4 broken inputs stopped the checks"
if {$caught != 4} {
    exit 1
}
