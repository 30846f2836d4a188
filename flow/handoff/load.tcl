# Final layout with its constraints

source $::env(FLOW_DIR)/common/setup.tcl
set design $::env(DESIGN)
set layout $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDC)

# Read the routed layout and its parasitics
read_db $layout
read_spef $parasitics
puts "handoff: read $layout and $parasitics at the $corner corner"

# Read the constraints against the built trees, as the flow does after the clock stage. A one-line file sources
# them, because read_sdc leaves the commands of the file it reads without their file and line.
set ::clock_tree_built 1
set handle [file tempfile reader handoff.sdc]
puts $handle [list source $constraints]
close $handle
read_sdc $reader
file delete $reader
set_propagated_clock [all_clocks]

# Read the parasitics again, because a set_load given after read_spef is timed wrongly until then
read_spef $parasitics
puts "handoff: read $constraints with propagated clocks"
