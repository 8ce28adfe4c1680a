# Repair on the extracted routed layout

# The router repairs setup, hold and the limits on extracted wires, routes
# each round and undoes a round that ends worse. Its routing counts against
# the route stage's time limit.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_time_limit $::env(ROUTE_MORE_SECONDS) -verbose 1]
