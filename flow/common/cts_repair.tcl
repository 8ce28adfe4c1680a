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

# Hang each macro clock pin on the leaf net of the nearest register that
# is clocked from the same root without a gate, so that both see about the
# same arrival and the inverting leaves are left alone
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
  $macro_iterm connect $chosen
  incr hung
}
puts "Clock tree: $hung memory clock pins hung on register leaves"

# Order the scan chains by clock leaf before hold repair
source [file join [file dirname [info script]] scan.tcl]
scan_reorder_by_leaf [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]

# Time the ports against the built tree and repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
