# Placed design as DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_DB) $::env(EXPORT_SDC)

write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)
puts "Export: $::env(EXPORT_DEF) and $::env(EXPORT_NETLIST)"
