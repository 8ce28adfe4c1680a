# Detailed routing, continued

# The router ends its first call once the count of violations falls
# slowly. A further call with a time limit goes on from the routes as they
# stand and tries new starts while they gain.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_time_limit $::env(ROUTE_MORE_SECONDS) -verbose 1
