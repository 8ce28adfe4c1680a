# Placed design as DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_DB) $::env(EXPORT_SDC)

write_def $::env(EXPORT_DEF)

# Leave the taps out of the netlist, which have no logic
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(EXPORT_NETLIST)
puts "Export: $::env(EXPORT_DEF) and $::env(EXPORT_NETLIST)"
