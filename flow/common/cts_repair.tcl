# Macro clock pins onto the register tree, then repair with the built tree

# Follow a clock net up through buffers and inverters to its root net.
# A net behind a clock gate or any other cell, or behind an odd number of
# inverters, has no root.
proc clock_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {$inversions % 2 ? "" : [$net getName]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

# Collect the register clock pins with their places
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $iterm]
    }
  }
}

# Give each memory clock pin a buffer of its own, in parallel with the leaf
# buffer of the nearest register that is clocked from the same root without
# a gate. The memory then sees about the leaf's arrival, and the leaf's own
# registers do not slow down by the long wire to the memory pin.
set hung 0
foreach entry $::detached_clock_pins {
  lassign $entry macro_iterm root
  lassign [$macro_iterm getAvgXY] found mx my
  set ranked [lsort -real -index 0 [lmap register $registers {
    lassign $register x y iterm
    list [expr {abs($x - $mx) + abs($y - $my)}] $iterm
  }]]
  set chosen ""
  foreach candidate $ranked {
    set leaf [[lindex $candidate 1] getNet]
    if {[clock_root $leaf] eq $root} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "Clock tree: no ungated register leaf of $root near [[$macro_iterm getInst] getName]"
  }
  set leaf_buffer ""
  foreach iterm [$chosen getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    error "Clock tree: the leaf [$chosen getName] has no buffer to copy"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_memory_$hung"]
  set net [odb::dbNet_create $block "clknet_memory_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $macro_iterm connect $net
  $buffer setLocation [expr {round($mx)}] [expr {round($my)}]
  $buffer setPlacementStatus PLACED
  incr hung
}
global_connect
detailed_placement
puts "Clock tree: $hung memory clock pins hung on buffers of their own beside register leaves"

# Order the scan chains by clock leaf before hold repair
source [file join [file dirname [info script]] scan.tcl]
scan_reorder_by_leaf [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Buffer the scan enable as a tree. The functional SDC holds it at 0, and
# design repair leaves a constant net as it is, with one driver for every
# flop's SE pin.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Buffer the ports that placement left meeting logic directly (two data
# inputs of the partition), since every switching port needs a cell of its
# own at the edge
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength $cells] == 1} {
    set driver [lindex $cells 0]
    if {[$driver isOutputSignal] && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $cells {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
puts "Clock tree: $added ports given a buffer of their own"

# Time rst_n and presetn through the reset synchronizers' bypass as well,
# where a level asks for it. The shift mode holds test_mode at 1 and bounds
# rst_n to every reset flop by 1,111 ps; under the functional constraints
# alone repair never saw that path, and one layout of the plane missed it
# by 79 ps.
set test_mode_free [expr {[info exists ::env(REPAIR_TEST_MODE_FREE)] && $::env(REPAIR_TEST_MODE_FREE)}]
if {$test_mode_free} {
  unset_case_analysis [get_ports test_mode]
}
repair_timing_helper
if {$test_mode_free} {
  set_case_analysis 0 [get_ports test_mode]
}
detailed_placement
