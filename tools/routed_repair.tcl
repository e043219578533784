# Repair on extracted wires, with the router's own rounds
# Each round repairs, routes the changed nets again, extracts and keeps the
# round only if it gained. Setup aims 5 ps over zero, since sign-off's
# extraction has read up to 6 ps worse than the router's quick pricing.
repair_routed_timing -setup_margin 5 -hold_margin 4 \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt"
