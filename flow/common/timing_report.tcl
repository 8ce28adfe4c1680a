# Slack of the placed design, by path kind

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
estimate_parasitics -placement
set report $::env(REPORT_FILE)

# Worst slack and its total over all endpoints
set stream [open $report w]
puts $stream "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $stream "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
close $stream

# Worst path of each kind
proc path_kind {name args} {
  global report
  set stream [open $report a]
  puts $stream "\n$name"
  close $stream
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 {*}$args >> $report
}
path_kind "any path"
path_kind "relay hop, column input to row output" -from [get_ports lk_col_in*] -to [get_ports lk_row_out*]
path_kind "head lookup, into the buffer addresses" -to [get_pins -hierarchical */addr_in*]
path_kind "16-to-1 select, into the first egress register" -to [get_pins -hierarchical *select_data_q*/D]
path_kind "own links, link register to hop output" -to [get_ports {lk_col_out* lk_row_out*}] \
  -from [all_registers -clock_pins]
path_kind "between registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]

report_tns
report_wns
