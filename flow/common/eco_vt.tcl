# Threshold ECO on the routed design

# Every ASAP7 cell has the same layout in its three threshold flavours, so
# swapping a cell for its SLVT twin changes no wire. Cells on the paths
# that miss setup at the slow corner, with the extracted wires, are swapped
# until the paths meet a small margin, as long as hold at the fast corner
# and the SLVT share allow it.
set eco_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set eco_share_limit 0.20
set eco_rounds 6
set block [ord::get_db_block]
global standard_cells slvt_cells

# Extract the routed wires, as the final report does after this hook
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco.spef]
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
set_propagated_clock [all_clocks]

# Standard cells, and those of them that are SLVT
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
proc slvt_share {} {
  return [expr {double($::slvt_cells) / $::standard_cells}]
}

proc slvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $name -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}_SL]
}

# Drive the scan enable tree with SLVT buffers. Its nets run to every scan
# flop, and after routing some of its leaves reached the SE pins with edges
# over the library's slew limit. The enable is constant in both modes, so
# no path is timed through the tree.
set tree_cells 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    set twin [slvt_twin [$inst getMaster]]
    if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
      $inst swapMaster $twin
      incr slvt_cells
      incr tree_cells
    }
  }
}
puts "ECO: $tree_cells cells of the scan enable tree swapped to SLVT"

# Time the reset synchronizers' bypass of the shift mode too, where the
# clock tree's repair did
set test_mode_free [expr {[info exists ::env(REPAIR_TEST_MODE_FREE)] && $::env(REPAIR_TEST_MODE_FREE)}]
if {$test_mode_free} {
  unset_case_analysis [get_ports test_mode]
}

set swapped {}
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, SLVT share %.1f%%" \
  [sta::worst_slack -max] [sta::worst_slack -min] [expr {100 * [slvt_share]}]]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $eco_margin -group_path_count 500 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {sta::sta_to_db_inst [get_property [get_property $point pin] cell]} inst]} {
        continue
      }
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq "NULL"} {
        continue
      }
      if {[slvt_share] >= $eco_share_limit} {
        error "ECO: the SLVT share reached [expr {100 * $eco_share_limit}]%"
      }
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $twin
      incr ::slvt_cells
      incr changed
    }
  }
  puts [format "ECO round %d: %d paths under %.1f ps, %d cells swapped, worst setup %.1f ps" \
    $round [llength $paths] $eco_margin $changed [sta::worst_slack -max]]
  if {$changed == 0} {
    break
  }
}

if {$test_mode_free} {
  set_case_analysis 0 [get_ports test_mode]
}

# Take back the swaps on paths that now miss hold
set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set restored 0
foreach entry $swapped {
  lassign $entry inst master
  foreach path $hold_paths {
    foreach point [get_property $path points] {
      if {[catch {sta::sta_to_db_inst [get_property [get_property $point pin] cell]} on_path]} {
        continue
      }
      if {$on_path eq $inst} {
        $inst swapMaster $master
        incr ::slvt_cells -1
        incr restored
        break
      }
    }
  }
}
puts [format "ECO: %d cells swapped to SLVT, %d taken back for hold; worst setup %.1f ps, worst hold %.1f ps, SLVT share %.1f%%" \
  [llength $swapped] $restored [sta::worst_slack -max] [sta::worst_slack -min] [expr {100 * [slvt_share]}]]
file delete $spef
