# Extraction of the routed wires with couplings by net pair

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -pairs -for_timing -exact
