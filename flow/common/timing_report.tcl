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
if {[[ord::get_db_block] getName] eq "xbs_group"} {
  path_kind "relay hop, column input to row output" -from [get_ports lk_col_in*] -to [get_ports lk_row_out*]
  path_kind "head lookup, into the buffer addresses" -to [get_pins -hierarchical */addr_in*]
  path_kind "16-to-1 select, into the first egress register" -to [get_pins -hierarchical *select_data_q*/D]
  path_kind "own links, link register to hop output" -to [get_ports {lk_col_out* lk_row_out*}] \
    -from [all_registers -clock_pins]
} else {
  path_kind "scheduler round, into the scheduler's registers" -to [get_pins {u_sched.*/D}]
  path_kind "credit counters" -to [get_pins {u_credit.*/D}]
  path_kind "requests, partitions to the snapshot register" -from [get_pins {u_group*/sc_req_*}]
  path_kind "grants, scheduler to the partitions" -to [get_pins {u_group*/sc_grant* u_group*/sc_xsel*}]
  path_kind "link spine, partition to partition" -from [get_pins {u_group*/lk_*_out*}]
  path_kind "statistics counters" -to [get_pins {u_counters.*/D}]
  path_kind "pass-through, north stage to south stage" -from [get_cells {u_pass_north.*}] \
    -to [get_cells {u_pass_south.*}]
}
path_kind "between registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]

report_tns
report_wns
