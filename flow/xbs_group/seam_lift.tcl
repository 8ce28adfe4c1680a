# Seam between the two buffer macros of a stack

# Each stack's macros are placed abutted. Abutted, the upper macro's lowest
# M4 pin lies 48 nm above the lower macro, whose obstruction is wide M4 and
# asks 72 nm to any wire, so no wire reaches that pin without a spacing
# fault. The upper macro of each stack is lifted here by two M4 pitches on
# the routed design, which keeps its pins on their tracks and stands the
# lowest pin's wire 144 nm off the lower macro. A lift in the floorplan, or
# before the clock tree, moved the placement or the route far from the
# layout that this one starts from. The lift stays inside the rows that the
# halos cut, so no placed cell moves. The grid's vias onto the macros'
# supply bars are laid again, and the caller routes the nets on the lifted
# pins again.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pitches 2
set lift [expr {$pitches * [[$tech findLayer M4] getPitchY]}]

# Find the upper macros: a buffer macro that stands on another one, or
# that stands the lift above it. The final revision's partition is an ECO
# of the base's final layout, whose upper macros stand lifted already.
set buffers [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] fakeram_256x128]
set seam_lifted {}
set seam_standing {}
foreach pair $buffers {
  set inst [lindex $pair 0]
  set box [$inst getBBox]
  foreach other $buffers {
    set below [[lindex $other 0] getBBox]
    if {[$below xMin] != [$box xMin] || [$below xMax] != [$box xMax]} {
      continue
    }
    if {[$below yMax] == [$box yMin]} {
      lappend seam_lifted $inst
    } elseif {[$below yMax] + $lift == [$box yMin]} {
      lappend seam_standing $inst
    }
  }
}
if {[llength $seam_standing] == 4 && [llength $seam_lifted] == 0} {
  puts "Seam lift: the 4 upper macros stand lifted already"
  return
}
if {[llength $seam_lifted] != 4 || [llength $seam_standing] != 0} {
  error "Seam lift: found [llength $seam_lifted] stacked upper macros and [llength $seam_standing] lifted ones, expected 4 of either"
}

# Check that no placed cell lies within a row of the new top edges
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $seam_lifted {
  set box [$inst getBBox]
  set y0 [$box yMax]
  set y1 [expr {[$box yMax] + $lift + $row_height}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} { continue }
    set c [$cell getBBox]
    if {[$c xMax] > [$box xMin] && [$c xMin] < [$box xMax] && [$c yMax] > $y0 && [$c yMin] < $y1} {
      error "Seam lift: [$cell getName] lies within a row of the lifted [$inst getName]"
    }
  }
}

# Lift the macros
foreach inst $seam_lifted {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $lift}]
  $inst setPlacementStatus $status
  puts "Seam lift: [$inst getName] up by [expr {$lift / double($dbu)}] um"
}

# Lay the grid again, with its pins
# The old pins must go first: the grid leaves out every M6 strap that an
# old pin covers.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
pdngen -reset
source [file join [file dirname [info script]] pdn.tcl]
pdngen
