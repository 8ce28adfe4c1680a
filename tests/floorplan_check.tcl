# Partition floorplan and scan check

# Read the placed design and the flow settings
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set settings {}
set stream [open $::env(CHECK_CONFIG)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "floorplan check: $item: ok ($detail)"
  } else {
    puts "floorplan check: $item: FAIL ($detail)"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Outline as set in the flow settings
set die [$block getDieArea]
set wanted [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
verdict outline [expr {$found eq $wanted}] \
  "die [microns [$die dx]] x [microns [$die dy]] um, set [dict get $settings DIE_AREA]"
set core [$block getCoreArea]

# Standard-cell utilization: cells and taps over the core less the macros
set macros {}
set cell_area 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$cell_area / $free}]
verdict utilization [expr {$utilization >= 0.50 && $utilization <= 0.60}] \
  "[format %.1f [expr {100 * $utilization}]]% of [format %.0f [expr {$free / $dbu / $dbu}]] um2, band 50% to 60%"
verdict threshold [expr {$slvt <= 0.25 * $cells}] \
  "$slvt of $cells cells in SLVT, at most 25%"

# Macro keep-outs: a placement blockage over each halo, and no cell inside it
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unguarded {}
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  set zone [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lappend zones $zone
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= [lindex $zone 0] && $y0 <= [lindex $zone 1] && $x1 >= [lindex $zone 2] && $y1 >= [lindex $zone 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unguarded [$inst getName]
  }
}
verdict keep-out-blockages [expr {[llength $unguarded] == 0}] \
  "[expr {[llength $macros] - [llength $unguarded]}] of [llength $macros] macros covered with their halo [lindex [dict get $settings MACRO_ROWS_HALO_X]] x [dict get $settings MACRO_ROWS_HALO_Y] um[expr {[llength $unguarded] ? ", not [lindex $unguarded 0]" : ""}]"
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep-out-cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# Buffer stacks: four columns of two, orientations MY R0 MY R0 from west to
# east, so that each bank channel has pins on both of its sides
set columns {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set plan {MY R0 MY R0}
set stacks_ok [expr {[dict size $columns] == 4}]
set detail "[dict size $columns] columns"
set index 0
foreach x [lsort -integer [dict keys $columns]] {
  set stack [dict get $columns $x]
  set orients [lsort -unique [lmap inst $stack {$inst getOrient}]]
  append detail ", [llength $stack] x $orients"
  if {[llength $stack] != 2 || $orients ne [lindex $plan $index]} {
    set stacks_ok 0
  }
  incr index
}
verdict macro-stacks $stacks_ok "$detail, plan $plan"

# Register files: inside a bank channel, pins towards the partition centre
set channels {}
set xs [lsort -integer [dict keys $columns]]
if {[llength $xs] == 4} {
  foreach {west east} $xs {
    set west_edge [[lindex [dict get $columns $west] 0] getBBox]
    set east_edge [[lindex [dict get $columns $east] 0] getBBox]
    lappend channels [list [$west_edge xMax] [$east_edge xMin]]
  }
}
set regfiles_ok [expr {[llength $channels] == 2}]
set detail ""
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set side ""
  foreach channel $channels orient {MY R0} name {A B} {
    lassign $channel x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      set side $name
      if {[$inst getOrient] ne $orient} {
        set regfiles_ok 0
      }
    }
  }
  if {$side eq ""} {
    set regfiles_ok 0
  }
  append detail " [$inst getOrient] in channel [expr {$side eq "" ? "none" : $side}];"
}
verdict register-files $regfiles_ok [string trim $detail " ;"]

# Pins by edge: cell ports west, row hops east, column hops south, the
# scheduler interface within 30 um of the south-east corner, hops beyond it
proc pin_place {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
      east { set along [expr {$y - [$die yMin]}] }
      south { set along [expr {[$die xMax] - $x}] }
      default { set along 0 }
    }
    return [list $edge $along $x $y [[$box getTechLayer] getName]]
  }
  return {none 0 0 0 none}
}
set corner [expr {30 * $dbu}]
set rules {
  ig_*       west  any
  eg_*       west  any
  lk_row_*   east  far
  lk_col_*   south far
  sc_*       any   near
  clk        east  any
  rst_n      east  any
  scan_*     east  any
}
set misplaced {}
set signals 0
set counted 0
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  lassign [pin_place $bterm] edge along x y layer
  set name [$bterm getName]
  set broken {}
  set matched 0
  foreach {pattern side reach} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    incr counted
    set matched 1
    if {$side eq "any" ? $edge ni {east south} : $edge ne $side} {
      lappend broken edge
    }
    if {($reach eq "near" && $along > $corner) || ($reach eq "far" && $along <= $corner)} {
      lappend broken corner
    }
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $max_level} {
      lappend broken layer
    }
    break
  }
  if {!$matched} {
    lappend broken unnamed
  }
  if {[llength $broken]} {
    lappend misplaced [list $name $broken $along "on $edge at [microns $along] um from the corner on $layer"]
  }
}

# Set apart the misses that the listing names, each by one rule, its pins
# and the range of their distance from the corner. Any other miss, or a pin
# that breaks a further rule, still fails.
set listed {}
set listing_ok 1
set listing_detail "no listing"
if {[info exists ::env(CHECK_LISTED)]} {
  set listing_detail "listing $::env(CHECK_LISTED)"
  set stream [open $::env(CHECK_LISTED)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^pin-sides\s+(edge|corner|layer|unnamed)\s+(\w+)\[(\d+):(\d+)\]\s+([\d.]+)\s+([\d.]+)\s+(\S.*)$} \
        $line -> rule bus first last low high reason]} {
      set listing_ok 0
      set listing_detail "unparsed line: $line"
      break
    }
    set kept {}
    set covered 0
    foreach entry $misplaced {
      lassign $entry name broken along
      set um [expr {$along / double($dbu)}]
      if {$broken eq $rule && [regexp {^(\w+)\[(\d+)\]$} $name -> entry_bus index]
          && $entry_bus eq $bus && $index >= $first && $index <= $last
          && $um >= $low && $um <= $high} {
        lappend listed $entry
        incr covered
      } else {
        lappend kept $entry
      }
    }
    set misplaced $kept
    puts "floorplan check: pin-sides: listed $rule $bus\[$first:$last\] $low to $high um, $covered pins: $reason"
    if {$covered == 0} {
      set listing_ok 0
      set listing_detail "the listing of $rule $bus\[$first:$last\] covers no pin"
    }
  }
  close $stream
}
verdict listing $listing_ok $listing_detail
foreach entry $misplaced {
  lassign $entry name broken along where
  puts "floorplan check: pin-sides: $name breaks [join $broken {, }], $where"
}
verdict pin-sides [expr {[llength $misplaced] == 0}] \
  "$counted pins checked, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0 0]" : ""}], [llength $listed] listed"

# Hops: each output lies within one pitch of the input of the same index,
# so that a mirrored neighbour's pins meet it across the arm
set apart {}
foreach {out in count} {lk_row_out lk_row_in 512 lk_col_out lk_col_in 256} {
  for {set i 0} {$i < $count} {incr i} {
    lassign [pin_place [$block findBTerm "$out\[$i\]"]] - a
    lassign [pin_place [$block findBTerm "$in\[$i\]"]] - b
    if {abs($a - $b) > 0.2 * $dbu} {
      lappend apart "$out\[$i\]"
    }
  }
}
verdict hop-pairs [expr {[llength $apart] == 0}] \
  "[llength $apart] hop outputs away from their inputs[expr {[llength $apart] ? ", such as [lindex $apart 0]" : ""}]"

# Routing layers and supply pins
set min_layer [dict get $settings MIN_ROUTING_LAYER]
verdict routing-layers [expr {$min_layer eq "M2" && $max_layer eq "M6"}] \
  "signals on $min_layer to $max_layer, M1 to M6 wanted with M1 left to the cells"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply-pins [expr {$supply_layers eq "M6"}] "supply pins on [join $supply_layers {, }]"

# Scan: every flop is a scan flop in one of four chains, each from scan_in
# to scan_out of the same index, all on the core clock
# Pins reached from a net through buffers and inverters, as kind and object
proc net_sinks {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      } else {
        lappend found iterm $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found bterm $bterm
    }
  }
  return $found
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan-flops [expr {[llength $plain] == 0 && $flops > 0}] \
  "$flops scan flops, [llength $plain] plain flops or latches"

set chained 0
set chain_ok 1
set detail ""
set clocks {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$length <= $flops} {
    set next {}
    foreach {kind sink} [net_sinks $net] {
      if {$kind eq "bterm"} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend next [$sink getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict set clocks [clock_source [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  if {!$ended} {
    set chain_ok 0
  }
  incr chained $length
  append detail " $length"
}
verdict scan-chains [expr {$chain_ok && $chained == $flops}] \
  "chains of[string range $detail 0 end] flops, $chained of $flops chained"
verdict scan-clock [expr {[dict keys $clocks] eq "clk"}] "chains clocked by [join [dict keys $clocks] {, }]"

set enabled 0
foreach {kind sink} [net_sinks [[$block findBTerm scan_en] getNet]] {
  if {$kind eq "iterm" && [[$sink getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
set direct [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict scan-enable [expr {$enabled >= $flops && $direct <= 32}] \
  "scan_en reaches $enabled enable pins, $direct loads on the port net"

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
