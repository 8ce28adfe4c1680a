# Bump pins

# The bumps form an array at 20 um pitch with VDD and VSS alternating like
# a checkerboard. A 40 um array left 3.7% of static drop on VDD, against the
# top's share of 1.1%. Each bump becomes a pin on the M9 strap of its net
# nearest to the site, centred on the nearest M8 strap of that net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bump_pitch [expr {round(20.0 * $dbu)}]
set bump_length [expr {round(8.0 * $dbu)}]
set top_layer [[ord::get_db_tech] findLayer M9]

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

foreach net_name {VDD VSS} shift {0 1} {
  # Collect the net's mesh
  set net [$block findNet $net_name]
  set rows {}
  array unset columns
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      switch [[$wire getTechLayer] getName] {
        M8 {lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2}]}
        M9 {
          set x1 [$wire xMin]
          if {[info exists columns($x1)]} {
            lassign $columns($x1) x2 low high
            set columns($x1) [list $x2 [expr {min($low, [$wire yMin])}] [expr {max($high, [$wire yMax])}]]
          } else {
            set columns($x1) [list [$wire xMax] [$wire yMin] [$wire yMax]]
          }
        }
      }
    }
  }
  set rows [lsort -integer -unique $rows]
  set column_edges [lsort -integer [array names columns]]
  if {[llength $rows] == 0 || [llength $column_edges] == 0} {
    error "$net_name has no M8 and M9 mesh"
  }

  # Replace the pins that the grid generator puts on every strap end
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  # Sites of this net: every other site of the array, row by row
  set sites {}
  set row_index 0
  for {set y [expr {[$core yMin] + $bump_pitch / 2}]} {$y < [$core yMax]} {incr y $bump_pitch} {
    set column_index 0
    for {set x [expr {[$core xMin] + $bump_pitch / 2}]} {$x < [$core xMax]} {incr x $bump_pitch} {
      if {($row_index + $column_index + $shift) % 2 == 0} {
        set x1 [nearest $column_edges $x]
        set centre [nearest $rows $y]
        lappend sites [concat [list $x1] $columns($x1) [list $centre]]
      }
      incr column_index
    }
    incr row_index
  }
  foreach site [lsort -unique $sites] {
    # Keep the pin on its strap, which ends short of the core's edge
    lassign $site x1 x2 low high centre
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer $x1 [expr {max($low, $centre - $bump_length / 2)}] \
      $x2 [expr {min($high, $centre + $bump_length / 2)}]
    $pin setPlacementStatus FIRM
  }
  puts "Bumps on $net_name: [llength [lsort -unique $sites]]"
}
