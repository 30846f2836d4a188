# Engine constraints, 1.15 GHz grade, scan shift

# Read the functional constraints at the shift period with the test inputs high
set scan_shift 1
source [file join [file dirname [info script]] func.sdc]
unset scan_shift
