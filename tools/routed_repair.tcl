# Repair on extracted wires, with the router's own rounds
# Each round repairs, routes the changed nets again, extracts and keeps the
# round only if it gained. Setup aims 10 ps over zero at the 1.5 GHz grade's
# 667 ps, where sign-off asks for 0: with 20 ps aimed at 741 ps a layout came
# out 3.7 ps under its aim at sign-off, on an input-port path. The 1.35 GHz
# grade then keeps at least 33 ps more than at 667 ps on every path (its
# budgets leave the registers 33 to 44 ps more of the period). Hold
# aims 11 ps over zero: the block must keep 10 ps at FF for flat chip timing,
# which has read hold inside a block 4 to 6 ps worse than the block alone. The
# router reads hold 0.45 ps better than sign-off in the mean on scan links,
# but up to 2.4 ps better on short functional copies (u_ingest.prev_data in
# run s12, which kept one endpoint at 9.3 ps). A margin of 12.5 ps for all
# put 702 hold buffers on scan links (run g11), over the bound of 500. The
# caller names the router's marker report in drc_report.
repair_routed_timing -setup_margin 10 -hold_margin 11 \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report"
