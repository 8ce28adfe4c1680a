# Plane pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Supply shapes on a layer, as x intervals grown by a spacing
proc supply_columns {layer_name margin} {
  set block [ord::get_db_block]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {$layer_name in $layers} {
          lappend intervals [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}] \
            [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  return $intervals
}

# Tracks of a vertical layer clear of supply shapes in a y range, every
# step-th track; spacings counts the minimum spacings kept from a shape
proc free_tracks {layer_name step y1 y2 {spacings 1}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set blocked {}
  foreach interval [supply_columns $layer_name [expr {$width / 2 + $spacings * [$layer getSpacing]}]] {
    lassign $interval x1 x2 low high
    if {$high >= $y1 && $low <= $y2} {
      lappend blocked [list $x1 $x2]
    }
  }
  set tracks {}
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set clear 1
    foreach interval $blocked {
      if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear && $index % $step == 0} {
      lappend tracks $x
    }
    incr index
  }
  return $tracks
}

# The count of tracks nearest a centre, in order of x
proc nearest_tracks {tracks centre count} {
  set by_distance {}
  foreach x $tracks {
    lappend by_distance [list [expr {abs($x - $centre)}] $x]
  }
  set chosen {}
  foreach pair [lrange [lsort -real -index 0 $by_distance] 0 [expr {$count - 1}]] {
    lappend chosen [lindex $pair 1]
  }
  if {[llength $chosen] < $count} {
    error "only [llength $chosen] free tracks for $count pins"
  }
  return [lsort -integer $chosen]
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Partitions by place, from their placed outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbs_group"} {
    set box [$inst getBBox]
    set partition([$inst getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set west_column [expr {([lindex $partition(u_group0) 0] + [lindex $partition(u_group0) 2]) / 2}]
set east_column [expr {([lindex $partition(u_group2) 0] + [lindex $partition(u_group2) 2]) / 2}]
set arm_centre [expr {([lindex $partition(u_group0) 2] + [lindex $partition(u_group2) 0]) / 2}]
set die_centre [expr {[$die xMax] / 2}]

# Cell ports sit beside the partition pins they feed, on the same layer and
# at the same height
set cell_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {ig_*} $name] && ![string match {eg_*} $name]} {
    continue
  }
  set target NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "xbs_group"} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    error "$name reaches no partition pin"
  }
  set box [$target getBBox]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set length [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set thickness [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] < $die_centre} {
    set x [expr {$length / 2}]
  } else {
    set x [expr {$die_width - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $thickness]
  incr cell_pins
}
puts "Placed $cell_pins cell port pins beside the partitions"

# Pass-through bus on M7, in three bands of 192 bits: over the west
# partitions, over the vertical arm and over the east partitions. pt_in and
# pt_out of one bit share an x, every second track.
set m7_width [expr {[[$tech findLayer M7] getWidth] / double($dbu)}]
set pass_tracks [free_tracks M7 2 [$die yMin] [$die yMax]]
set bit 0
foreach centre [list $west_column $arm_centre $east_column] {
  foreach x [nearest_tracks $pass_tracks $centre 192] {
    set x [expr {$x / double($dbu)}]
    place_pin -pin_name "pt_in\[$bit\]" -layer M7 -location [list $x [expr {$die_height - 0.1}]] \
      -pin_size [list $m7_width 0.2]
    place_pin -pin_name "pt_out\[$bit\]" -layer M7 -location [list $x 0.1] \
      -pin_size [list $m7_width 0.2]
    incr bit
  }
}
puts "Placed $bit pass-through bits on M7"

# APB, clocks, resets and test on M5 at the north edge, around the centre
set control [concat [bus_bits scan_in 20] [bus_bits apb_paddr 12] \
  {apb_psel apb_penable apb_pwrite} [bus_bits apb_pwdata 32] \
  {presetn pclk clk rst_n test_mode scan_en} \
  [bus_bits apb_prdata 32] {apb_pready apb_pslverr} [bus_bits scan_out 20]]
set m5_width [expr {[[$tech findLayer M5] getWidth] / double($dbu)}]
# The M5 straps are wide, and their spacing rule asks for more than the
# layer's minimum: a pin one minimum spacing away broke it
set control_tracks [free_tracks M5 4 [expr {[$die yMax] - 2 * $dbu}] [$die yMax] 2]
foreach name $control x [nearest_tracks $control_tracks $arm_centre [llength $control]] {
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] \
    [expr {$die_height - 0.1}]] -pin_size [list $m5_width 0.2]
}
puts "Placed [llength $control] control pins on M5"

# Every signal pin must be placed here, not left to the pin placer
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}
