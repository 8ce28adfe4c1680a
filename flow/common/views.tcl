# Abstract and timing view of a placed level, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_DB) $::env(VIEW_SDC)

# Estimate wires from the placement
estimate_parasitics -placement

# Write the timing view of the corner that this session loaded
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts "Views: $::env(VIEW_LIB)"

# Write the abstract once, from the slow session
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Views: $::env(VIEW_LEF)"
}
