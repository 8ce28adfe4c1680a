# Abstract and timing view of a level, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_DB) $::env(VIEW_SDC)

# Take the routed level's parasitics, or estimate them from the placement
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing view of the corner that this session loaded
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts "Views: $::env(VIEW_LIB)"

# Write the abstract once, from the slow session
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Views: $::env(VIEW_LEF)"
}
