# Port timing under delivered constraints

set handoff_dir [file dirname [info script]]
source $handoff_dir/load.tcl
source $handoff_dir/slacks.tcl
