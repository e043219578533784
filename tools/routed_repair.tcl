# Repair on extracted wires, with the router's own rounds
# Each round repairs, routes the changed nets again, extracts and keeps the
# round only if it gained. Setup aims 20 ps over zero, since sign-off's
# extraction has read up to 6 ps worse than the router's quick pricing. Hold
# aims 10 ps over zero, since flat timing of a chip has read hold inside a
# block 4 to 6 ps worse than the block alone. The caller names the router's
# marker report in drc_report.
repair_routed_timing -setup_margin 20 -hold_margin 10 \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report"
