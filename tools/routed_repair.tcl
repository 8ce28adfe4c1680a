# Repair on the extracted routed layout

# The router repairs setup, hold and the limits on extracted wires, routes
# each round and undoes a round that ends worse. Its rounds end when a round
# is undone or gains too little, not at a time limit: with the route stage's
# 900 s for all of its routing, a loaded machine ran out of time after 11
# rounds and kept the layout of round 9, where a quieter one reached round
# 13 and kept round 12 (runs 256 and 251).
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
