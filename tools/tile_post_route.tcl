# repair on extracted wires
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# opens and dead ends by metal alone
check_wiring
