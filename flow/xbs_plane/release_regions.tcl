# Release placement regions

# The detailed placer keeps every cell that is not a member out of a region,
# so clock and repair buffers would be pushed out of the scheduler's area and
# the strips. The regions steer global placement only.
foreach region [[ord::get_db_block] getRegions] {
  puts "Releasing region [$region getName]"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Hold the port buffers
source [file join [file dirname [info script]] .. common port_buffers.tcl]
