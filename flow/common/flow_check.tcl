# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "flow check: $item: ok ($detail)"
  } else {
    puts "flow check: $item: FAIL ($detail)"
    incr failures
  }
}

# Read the level's own constraints with queries that note every empty match
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [unchecked_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(CHECK_SDC)
verdict constraints-match [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries match nothing[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"

# Every endpoint constrained
set clean [check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.rpt]
set stream [open $reports/check_setup.rpt]
set text [string trim [read $stream]]
close $stream
verdict endpoints $clean [expr {$text eq "" ? "no unconstrained endpoint or unclocked register" : [lindex [split $text "\n"] 0]}]

# Macros fixed inside the core, on the grid and apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  } elseif {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
verdict macros [expr {[llength $illegal] == 0}] \
  "[expr {[llength $boxes] / 5}] macros[expr {[llength $illegal] ? ", [lindex $illegal 0]" : " fixed, in the core, on the grid, apart"}]"

# Every supply pin on its net, and each grid joined to all of its pins
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply-pins [expr {[llength $open_supply] == 0}] \
  "[llength $open_supply] supply pins unconnected[expr {[llength $open_supply] ? ", such as [lindex $open_supply 0]" : ""}]"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]
  verdict grid-$net [expr {$status == 0}] [expr {$status ? $message : "every instance joined"}]
}

puts "flow check: $failures failures"
exit [expr {$failures ? 1 : 0}]
