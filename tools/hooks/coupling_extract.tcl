# Router extraction with couplings by net pair

# List the couplings of every net pair, so that the router's timing can weigh its neighbours; each net keeps its
# whole capacitance, so timing without the aim reads the same wires as the flow's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -pairs -for_timing

# Keep the coupled share of the wires beside the run's tables
with_output_to_variable coupling_sums { report_net_couplings -digits 1 }
set handle [open $::env(COUPLING_OUT)/couplings.txt w]
puts -nonewline $handle $coupling_sums
close $handle
