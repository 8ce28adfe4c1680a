# Plane floorplan, final revision

source [file join [file dirname [info script]] floorplan.tcl]

# The final scheduler does not fit the base region, whose horizontal arm
# ends 17 um from the centre at the first column hop pin. The column hops
# cross that arm on M3 and M5, at right angles to the rails, so rows can
# run under them. Only the outer cluster of column hop pins on each side
# keeps its cut.
set cluster_gap 5.0
set column_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbs_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {lk_col_*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend column_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set column_pins [lsort -real -unique $column_pins]
set clusters {}
set first [lindex $column_pins 0]
set last $first
foreach x [lrange $column_pins 1 end] {
  if {$x - $last > $cluster_gap} {
    lappend clusters [list $first $last]
    set first $x
  }
  set last $x
}
lappend clusters [list $first $last]
if {[llength $clusters] != 4} {
  error "expected two column hop clusters on each side, found [llength $clusters] in all"
}
foreach cluster $clusters {
  puts [format "Column hop pins from %.3f to %.3f um" {*}$cluster]
}
set rows_west [expr {[lindex $clusters 0 1] + $hop_margin}]
set rows_east [expr {[lindex $clusters 3 0] - $hop_margin}]

# Rebuild the centre piece of each horizontal arm row out to the outer clusters
set restored 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top * $dbu || [$box yMax] > $north_bottom * $dbu} {
    continue
  }
  if {[$box xMin] > $centre_x * $dbu || [$box xMax] < $centre_x * $dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  set west_sites [expr {int(floor(($origin_x - $rows_west * $dbu) / $site_width))}]
  set east_sites [expr {int(floor(($rows_east * $dbu - [$box xMax]) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x - $west_sites * $site_width}] $origin_y \
    $orient HORIZONTAL [expr {$sites + $west_sites + $east_sites}] $site_width
  incr restored
}
puts [format "Restored %d horizontal arm rows from %.3f to %.3f um" $restored $rows_west $rows_east]

# Scheduler region, longer along the horizontal arm, the only arm whose rows
# can grow. Taking every restored row spreads it further and crowds the arm
# more.
set scheduler_reach_horizontal 45.0
set scheduler_cells [[$block findGroup scheduler] getInsts]
odb::dbGroup_destroy [$block findGroup scheduler]
odb::dbRegion_destroy [$block findRegion scheduler]
guide_region scheduler [list \
  [list $west_right $scheduler_south $east_left $scheduler_north] \
  [list [expr {$west_right - $scheduler_reach_horizontal}] $south_top \
    [expr {$east_left + $scheduler_reach_horizontal}] $north_bottom]] $scheduler_cells
set cell_area 0.0
foreach cell $scheduler_cells {
  set master [$cell getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "Region scheduler: %.1f um2 of cells" $cell_area]
