# Plane outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition size from its abstract
set group_master [[ord::get_db] findMaster xbs_group]
if {$group_master eq "NULL"} {
  error "xbs_group has no LEF view: build the partition first"
}
set group_width [expr {[$group_master getWidth] / double($dbu)}]
set group_height [expr {[$group_master getHeight] / double($dbu)}]

# Strips and channels around the 2 x 2 partitions. The side margins hold
# the buffers of the 1,104 cell ports on each side and their hold fixes;
# at 4 um the first global route overflowed there by 30,067 tracks.
set side_margin 10.0
set arm_width 12.0
set north_strip 24.0
set south_strip 12.0

# Round the die up to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set die_width [expr {2 * $side_margin + 2 * $group_width + $arm_width}]
set die_height [expr {$south_strip + 2 * $group_height + $arm_width + $north_strip}]
set die_width [expr {int(ceil($die_width * $dbu / $site_width)) * $site_width / double($dbu)}]
set die_height [expr {int(ceil($die_height * $dbu / $row_height)) * $row_height / double($dbu)}]

# Keep the core one row inside the north and south edges, because a rail on
# the die edge loses its vias and leaves its row unconnected.
set row_inset [expr {$row_height / double($dbu)}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "0 $row_inset $die_width [expr {$die_height - $row_inset}]"
puts "Plane outline: partition $group_width x $group_height um, die $die_width x $die_height um"
