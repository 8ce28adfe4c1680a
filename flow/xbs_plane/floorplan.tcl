# Plane floorplan

source [file join [file dirname [info script]] outline.tcl]

proc place_on_track {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  $inst setPlacementStatus NONE
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# place_macro moves a copy up or right to the next spot that puts every pin
# on track. Step the request back until the arm fits the specification's
# 12 um again.
proc place_after {name x y orient axis limit} {
  for {set try 0} {$try < 100} {incr try} {
    set box [place_on_track $name $x $y $orient]
    set start [lindex $box [expr {$axis eq "x" ? 0 : 1}]]
    if {$start <= $limit + 1e-6} {
      return $box
    }
    if {$axis eq "x"} {
      set x [expr {$x - 0.004}]
    } else {
      set y [expr {$y - 0.004}]
    }
  }
  error "$name: no position on track at or below $limit um"
}

# Partitions, mirrored so that their link edges face the centre
set outline(u_group1) [place_on_track u_group1 $side_margin $south_strip MX]
lassign $outline(u_group1) west_left south_bottom west_right south_top
set limit [expr {$south_top + $arm_width}]
set outline(u_group0) [place_after u_group0 $west_left $limit R0 y $limit]
set limit [expr {$west_right + $arm_width}]
set outline(u_group2) [place_after u_group2 $limit [lindex $outline(u_group0) 1] MY x $limit]
set outline(u_group3) [place_on_track u_group3 [lindex $outline(u_group2) 0] $south_bottom R180]
lassign $outline(u_group2) east_left north_bottom east_right north_top

# Check the arms between every pair of neighbours
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbs_group"} {
    incr partitions
  }
}
if {$partitions != 4} {
  error "expected four xbs_group partitions, found $partitions"
}
foreach {west east} {u_group0 u_group2 u_group1 u_group3} {
  lappend arms [expr {[lindex $outline($east) 0] - [lindex $outline($west) 2]}]
}
foreach {south north} {u_group1 u_group0 u_group3 u_group2} {
  lappend arms [expr {[lindex $outline($north) 1] - [lindex $outline($south) 3]}]
}
foreach name [lsort [array names outline]] {
  puts "Partition $name at ([lindex $outline($name) 0], [lindex $outline($name) 1])"
}
puts [format "Arms %.3f %.3f um (vertical), %.3f %.3f um (horizontal)" {*}$arms]
puts [format "Margins west %.3f east %.3f south %.3f north %.3f um" $west_left \
  [expr {$die_width - $east_right}] $south_bottom [expr {$die_height - $north_top}]]
foreach arm $arms {
  if {$arm > $arm_width + 1e-6} {
    error "an arm is wider than $arm_width um"
  }
}

# Counter memories flush with the core's north edge, pins facing the centre
set centre_x [expr {($west_right + $east_left) / 2.0}]
set memory_gap 20.0
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
if {[llength $memories] != 2} {
  error "expected two fakeram7_128x64, found [llength $memories]"
}
set memory_master [[ord::get_db] findMaster fakeram7_128x64]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
foreach name $memories orient {MY R0} left [list [expr {$centre_x - $memory_gap - $memory_width}] \
  [expr {$centre_x + $memory_gap}]] {
  set core_top [expr {$die_height - $row_inset}]
  set y [expr {$core_top - $memory_height}]
  while {[lindex [set placed [place_on_track $name $left $y $orient]] 3] > $core_top} {
    set y [expr {$y - 0.004}]
  }
  puts [format "Memory %s %s at (%.3f, %.3f)" $name $orient {*}[lrange $placed 0 1]]
}

# Scheduler reach along the arms
set scheduler_reach 30.0
set scheduler_west [expr {$west_right - $scheduler_reach}]
set scheduler_east [expr {$east_left + $scheduler_reach}]
set scheduler_south [expr {$south_top - $scheduler_reach}]
set scheduler_north [expr {$north_bottom + $scheduler_reach}]

# Cut the arms' rows only across the link hop pins, so that rails and their
# via stacks stay out of the hop tracks. The rest of each arm keeps its rows
# for the repeaters of the pass-through bus and the reset.
set hop_margin 2.0
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbs_group"} {
    continue
  }
  foreach kind {col row} {
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
      if {![string match "lk_${kind}_*" [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      if {$kind eq "col"} {
        lappend low [$box xMin]
        lappend high [$box xMax]
      } else {
        lappend low [$box yMin]
        lappend high [$box yMax]
      }
    }
    set low [expr {[tcl::mathfunc::min {*}$low] / double($dbu) - $hop_margin}]
    set high [expr {[tcl::mathfunc::max {*}$high] / double($dbu) + $hop_margin}]
    if {$kind eq "col"} {
      lappend channels [list $low $south_top $high $north_bottom]
    } else {
      lappend channels [list $west_right $low $east_left $high]
    }
  }
}
set channels [lsort -unique $channels]
foreach channel $channels {
  puts [format "Hop channel (%.3f, %.3f) to (%.3f, %.3f)" {*}$channel]
}
set cut 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 * $dbu || [$box yMax] > $y2 * $dbu} {
      continue
    }
    if {[$box xMax] <= $x1 * $dbu || [$box xMin] >= $x2 * $dbu} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set left_sites [expr {int(floor(($x1 * $dbu - $origin_x) / $site_width))}]
    set right_start [expr {int(ceil(($x2 * $dbu - $origin_x) / $site_width))}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL \
        $left_sites $site_width
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $right_start * $site_width}] \
        $origin_y $orient HORIZONTAL [expr {$sites - $right_start}] $site_width
    }
    incr cut
  }
}
puts "Cut $cut rows out of the routing channels"

# Placement regions
proc guide_region {name boxes cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $cells] == 0} {
    error "region $name: no cells found"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "Region $name: [llength $cells] cells"
}

# Logic behind a set of nets, traced back to registers, ports and partitions
proc driving_logic {nets stops} {
  set cells {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isOutputSignal] || [dict exists $stops $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set stops $name 1
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

proc input_nets {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Scheduler and credit counters in the centre and the 30 um of each arm next
# to it; the credits close the round loop with the scheduler. Synthesis
# keeps the hierarchy only in register names, so its logic is traced from
# the registers.
set scheduler_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_sched[./]*} [$inst getName]] || [string match {u_credit[./]*} [$inst getName]]} {
    lappend scheduler_cells $inst
    dict set registers [$inst getName] 1
  }
}
set scheduler_cells [concat $scheduler_cells \
  [driving_logic [input_nets $scheduler_cells] $registers]]
guide_region scheduler [list \
  [list $west_right $scheduler_south $east_left $scheduler_north] \
  [list $scheduler_west $south_top $scheduler_east $north_bottom]] $scheduler_cells

set pass_band 5.4

# Statistics counters in the north strip, below the first pass-through
# stage. Without a region their flops drift into the arms' rows after the
# grant events, and the spill select then spans the plane.
# The event capture registers are left free to sit between their sources
# and the strip, and cells of the scheduler's region stay there.
set counter_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_counters[./]*} $name] && [dict exists $registers $name] &&
      ![string match {*ingress_cell*} $name] && ![string match {*queue_cell*} $name]} {
    lappend counter_cells $inst
  }
}
set counter_logic {}
foreach cell [driving_logic [input_nets $counter_cells] $registers] {
  if {[$cell getGroup] eq "NULL"} {
    lappend counter_logic $cell
  }
}
set counter_cells [concat $counter_cells $counter_logic]
guide_region counters [list [list 0 $north_top $die_width [expr {$die_height - $pass_band}]]] \
  $counter_cells

# Pass-through stages, found from the ports, in bands along the north and
# south edges. The placer keeps other cells out of a region, so the band
# leaves the rest of the north strip to the APB slave and the counters.
set north_stage {}
foreach cell [get_fanout -from [get_ports pt_in*] -endpoints_only -only_cells] {
  lappend north_stage [sta::sta_to_db_inst $cell]
}
set north_stage [concat $north_stage [driving_logic [input_nets $north_stage] $registers]]
set south_stage {}
foreach cell [get_fanin -to [get_ports pt_out*] -startpoints_only -only_cells] {
  lappend south_stage [sta::sta_to_db_inst $cell]
}
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {pt_out*} [$bterm getName]]} {
    lappend port_nets [$bterm getNet]
  }
}
set south_stage [concat $south_stage [driving_logic $port_nets $registers]]
guide_region pass_north [list [list 0 [expr {$die_height - $pass_band}] $die_width $die_height]] \
  $north_stage
guide_region pass_south [list [list 0 0 $die_width $pass_band]] $south_stage

# Pass-through repeaters, the inverters between the two stages, in the
# horizontal arm halfway down the bus. pins.tcl puts bits 192 to 383 over
# the vertical arm, whose repeaters join the scheduler's region in the
# centre. The other bands cross the arm over the column hops, so their
# repeaters take the rows on either side.
set south_inputs {}
foreach cell $south_stage {
  if {[dict exists $registers [$cell getName]]} {
    lappend south_inputs $cell
  }
}
set side_repeaters {}
set centre_repeaters {}
foreach cell [driving_logic [input_nets $south_inputs] $registers] {
  set bit -1
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        regexp {u_pass_north\.q\\?\[([0-9]+)\\?\]} [[$source getInst] getName] -> bit
      }
    }
  }
  if {$bit >= 192 && $bit < 384} {
    lappend centre_repeaters $cell
  } else {
    lappend side_repeaters $cell
  }
}
set column_hops {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  if {$y1 == $south_top} {
    lappend column_hops [list $x1 $x2]
  }
}
set column_hops [lsort -real -index 0 $column_hops]
if {[llength $column_hops] != 2} {
  error "expected two column hop channels, found [llength $column_hops]"
}
guide_region pass_repeaters [list \
  [list $west_left $south_top [lindex $column_hops 0 0] $north_bottom] \
  [list [lindex $column_hops 1 1] $south_top $east_right $north_bottom]] $side_repeaters
foreach cell $centre_repeaters {
  [$block findGroup scheduler] addInst $cell
}
puts "Region scheduler: [llength $centre_repeaters] pass-through repeaters added"
