# Repair on extracted routes with couplings by net pair

# The extraction takes the coupled estimate's arguments, every net priced exactly
set routed_extract [list -ext_model_file $platform/rcx_patterns.rules -pairs -for_timing -exact]
repair_routed_timing -rounds $cfg(routed.rounds) -setup_margin $cfg(routed.setup_margin) \
    -hold_margin $cfg(routed.hold_margin) -extract_args $routed_extract \
    -route_args [list -droute_end_iter $cfg(route.droute_end_iter)]
