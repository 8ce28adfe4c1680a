# Trial global route of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
source $::env(FASTROUTE_TCL)

# Route with overflow allowed, so that the map shows where it lies
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_CONGESTION)
