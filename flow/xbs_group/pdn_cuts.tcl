# Grid cuts beside memory pins

# The deck wants 40 nm between M4 line ends (M4.S.2). A V4 cut of the grid
# on a memory's supply bar right beside its pin band leaves 39 nm between
# the cut's M4 enclosure and a wire end on the neighbouring pin. Inside the
# partition the enclosure merges into the memory's bar, but at the plane,
# whose check draws no memory inside the partition's layout, it stands
# alone. Such cuts are taken off once the design is routed: taken off with
# the grid, they changed the route, which then did worse (runs 071 to 079,
# 166). Every bar keeps its cuts on the other straps.
set block [ord::get_db_block]
set keep [$block micronsToDbu 0.040]

# Find each memory's band of M4 signal pins
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_min ""
  set x_max ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        if {$x_min eq "" || [$rect xMin] < $x_min} { set x_min [$rect xMin] }
        if {$x_max eq "" || [$rect xMax] > $x_max} { set x_max [$rect xMax] }
      }
    }
  }
  if {$x_min ne ""} {
    lappend bands [list $inst $x_min $x_max]
  }
}
if {[llength $bands] == 0} {
  error "Grid cuts: no memory with M4 pins found"
}

# Remove the M4 to M5 cuts within the spacing of a pin band
set removed 0
set kept {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set bottom ""
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          set bottom $shape
        }
      }
      set owner ""
      foreach band $bands {
        set box [[lindex $band 0] getBBox]
        if {[$bottom xMax] > [$box xMin] && [$bottom xMin] < [$box xMax] &&
            [$bottom yMax] > [$box yMin] && [$bottom yMin] < [$box yMax]} {
          set owner $band
          break
        }
      }
      if {$owner eq ""} {
        continue
      }
      lassign $owner inst x_min x_max
      if {[$bottom xMax] > $x_min - $keep && [$bottom xMin] < $x_max + $keep} {
        odb::dbSBox_destroy $sbox
        incr removed
      } else {
        dict incr kept "$net_name [$inst getName]"
      }
    }
  }
}
puts "Grid cuts: $removed V4 cuts beside memory pins removed"

# Check that every memory keeps cuts on both supplies
foreach band $bands {
  set name [[lindex $band 0] getName]
  foreach net_name {VDD VSS} {
    if {![dict exists $kept "$net_name $name"]} {
      error "Grid cuts: $name has no V4 cut left on $net_name"
    }
  }
}
