# Final netlist on the base's routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_DB) $::env(ECO_BASE_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Note every cell's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Open an incremental global route with the route stage's capacity
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental -allow_congestion

# Take on the final netlist
source $::env(NETLIST_ECO_TCL)

# Move the new registers, and the new cells between them and the ports, up
# to where M6 has room across the two middle stacks. Every wire between
# the request unit at the south of channel A and its sc_ pins on the east
# edge crosses those stacks on M6. In run 200's layout 113 to 129
# horizontal M6 wires cross the middle of the die in each 10 um below
# y = 110 um, and 86 to 98 above it. Left beside the request unit, the new
# wires crossed low and the router kept some 900 faults (run 223).
set band_y [expr {[$block micronsToDbu 120.0]}]
proc port_side {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      foreach other [$cell getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [llength [[$other getNet] getBTerms]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set movers {}
set logic_x {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set move [regexp {^SDF} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [port_side [$iterm getNet]]} {
      set move 1
    }
  }
  if {$move} {
    lappend movers $inst
  } else {
    lappend logic_x [lindex [$inst getLocation] 0]
  }
}

# Keep them above the new logic, in its channel
set band_x [expr {round([tcl::mathop::+ {*}$logic_x] / double([llength $logic_x]))}]
foreach inst $movers {
  $inst setLocation $band_x $band_y
}
puts "ECO: [llength $movers] new cells moved to ([$block dbuToMicrons $band_x], [$block dbuToMicrons $band_y]) um"

# Put the new cells on legal sites, every kept cell staying where it was
proc place_new_cells {before} {
  set block [ord::get_db_block]
  set statuses {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      $inst setLocation $x $y
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  return $added
}
set added [place_new_cells $before]
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: [llength $added] cells added, $removed removed"

# Repair the new logic alone. Every kept cell and every net whose pins stay
# is held, so that no repair reaches into the base's routed paths.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $pins_before [$net getName]]} {
    continue
  }
  if {[dict get $pins_before [$net getName]] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
set added [place_new_cells $before]
puts "ECO: [llength $added] cells added after repair"
check_placement

# Destroy the wires of every net whose pins changed
set reroute 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr reroute
}
puts "ECO: $reroute nets to route again"

# Route the changed nets
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(POST_DETAIL_ROUTE_TCL)

# Repair the paths that the new and the rerouted wires slowed. Some kept
# nets were routed again around the new wires, and one of them came back
# with 67 fF and missed setup by 353 ps (run 225).
source $::env(ROUTED_REPAIR_TCL)

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
