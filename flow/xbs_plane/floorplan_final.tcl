# Plane floorplan, final revision

source [file join [file dirname [info script]] floorplan.tcl]

set memory_halo 1.08

# Move the counter memories to the ends of the north strip, pins facing the
# centre. Their M5 to M8 supply vias leave few M6 tracks across a memory,
# and the final counters spilled past both memories from the gap between
# them, so that run 170 still overflowed over the east memory. At the ends
# the strip between them is one free space for the counters.
foreach name $memories orient {MY R0} left [list $memory_halo \
  [expr {$die_width - $memory_halo - $memory_width}]] {
  set core_top [expr {$die_height - $row_inset}]
  set y [expr {$core_top - $memory_height}]
  while {[lindex [set placed [place_on_track $name $left $y $orient]] 3] > $core_top} {
    set y [expr {$y - 0.004}]
  }
  puts [format "Memory %s %s moved to (%.3f, %.3f)" $name $orient {*}[lrange $placed 0 1]]
}

# The final scheduler does not fit the base region, whose horizontal arm
# ends 17 um from the centre at the first column hop pin. The column hops
# cross that arm on M3 and M5, at right angles to the rails, so rows can
# run under them. Only the outer cluster of column hop pins on each side
# keeps its cut.
set cluster_gap 5.0
set column_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbs_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {lk_col_*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend column_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set column_pins [lsort -real -unique $column_pins]
set clusters {}
set first [lindex $column_pins 0]
set last $first
foreach x [lrange $column_pins 1 end] {
  if {$x - $last > $cluster_gap} {
    lappend clusters [list $first $last]
    set first $x
  }
  set last $x
}
lappend clusters [list $first $last]
if {[llength $clusters] != 4} {
  error "expected two column hop clusters on each side, found [llength $clusters] in all"
}
foreach cluster $clusters {
  puts [format "Column hop pins from %.3f to %.3f um" {*}$cluster]
}
set rows_west [expr {[lindex $clusters 0 1] + $hop_margin}]
set rows_east [expr {[lindex $clusters 3 0] - $hop_margin}]

# Rebuild the centre piece of each horizontal arm row out to the outer clusters
set restored 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top * $dbu || [$box yMax] > $north_bottom * $dbu} {
    continue
  }
  if {[$box xMin] > $centre_x * $dbu || [$box xMax] < $centre_x * $dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  set west_sites [expr {int(floor(($origin_x - $rows_west * $dbu) / $site_width))}]
  set east_sites [expr {int(floor(($rows_east * $dbu - [$box xMax]) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x - $west_sites * $site_width}] $origin_y \
    $orient HORIZONTAL [expr {$sites + $west_sites + $east_sites}] $site_width
  incr restored
}
puts [format "Restored %d horizontal arm rows from %.3f to %.3f um" $restored $rows_west $rows_east]

# Scheduler regions, longer along the horizontal arm, the only arm whose
# rows can grow. Taking every restored row spreads it further and crowds the
# arm more.
set scheduler_reach_horizontal 51.0
set scheduler_cells [[$block findGroup scheduler] getInsts]
odb::dbGroup_destroy [$block findGroup scheduler]
odb::dbRegion_destroy [$block findRegion scheduler]

# The scheduler's output blocks 0 and 1 (outputs 0 to 7) go to the west arm
# and blocks 2 and 3 to the east arm, beyond the arm's root. A block holds
# the queues and pointers of its outputs, so only picks, grants and one
# level per queue cross the root. Each output's credit counter follows its
# block, with the logic that only it reads or only it drives. The link
# groups stay in the centre with the grant word. In the north and south
# parts of the vertical arm they crowded that arm, which also carries the
# pass-through bus, to 4,174 and 2,935 of overflow at the trial global
# route, against 998 and 2,065 with them in the centre.
# The centre keeps 12 um of each horizontal arm, whose vertical layers have
# room, for the link groups' wiring. With 6 um and the blocks reaching 45 um,
# the trial global route gave 7,156 of overflow in the vertical arm and
# 2,088 in the horizontal arms (run 176), against 5,670 and 3,640 here.
set arm_root 12.0
set arm_side [dict create]
foreach cell $scheduler_cells {
  set name [$cell getName]
  if {[regexp {^u_sched\.g_block\\\[(\d)\\\]} $name -> block_index]} {
    dict set arm_side $name [expr {$block_index < 2 ? "west" : "east"}]
  } elseif {[regexp {^u_credit\.(count|returned)\\\[(\d+)\\\]} $name -> kind output]} {
    dict set arm_side $name [expr {$output < 8 ? "west" : "east"}]
  }
}

# Name the one part that holds every given pin's cell, if there is one
proc single_side {iterms side_of} {
  set sides {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {![dict exists $side_of $name]} {
      return ""
    }
    lappend sides [dict get $side_of $name]
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : ""}]
}

# Add the cells whose loads or drivers all lie in one part, until no more
# join
proc join_sides {cells side_of} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cells {
      set name [$cell getName]
      if {[dict exists $side_of $name]} {
        continue
      }
      set loads {}
      set drivers {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $cell} {
            continue
          }
          if {[$iterm isOutputSignal] && [$other isInputSignal]} {
            lappend loads $other
          } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
            lappend drivers $other
          }
        }
      }
      foreach terms [list $loads $drivers] {
        if {[llength $terms] > 0 && [set side [single_side $terms $side_of]] ne ""} {
          dict set side_of $name $side
          set changed 1
          break
        }
      }
    }
  }
  return $side_of
}

# Add the logic whose loads or drivers all lie in one arm's part
set logic_cells {}
foreach cell $scheduler_cells {
  if {![[$cell getMaster] isSequential]} {
    lappend logic_cells $cell
  }
}
set arm_side [join_sides $logic_cells $arm_side]

# Add the cells that hang free off the scheduler, such as the inverters
# before the grant and select pins and the capture registers of the grant
# events, to the part that drives all their data inputs. Left free, the
# placer put them in the arms' rows beyond the scheduler.
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    lappend free_cells $inst
  }
}
foreach cell $scheduler_cells {
  if {![dict exists $arm_side [$cell getName]]} {
    dict set arm_side [$cell getName] centre
  }
}
set added 0
set changed 1
while {$changed} {
  set changed 0
  foreach cell $free_cells {
    set name [$cell getName]
    if {[dict exists $arm_side $name]} {
      continue
    }
    set drivers {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
    }
    if {[llength $drivers] > 0 && [set side [single_side $drivers $arm_side]] ne ""} {
      dict set arm_side $name $side
      lappend scheduler_cells $cell
      incr added
      set changed 1
    }
  }
}
puts "Scheduler: $added free cells added after the parts that drive them"

# Give each output block a stretch of its arm of its own, the inner one
# by the root. In one region per arm the placer pulled each block's round
# logic towards the centre and left its registers outside, so that the two
# blocks of an arm lay interleaved and the wires inside each block crossed
# the other (run 212).
set block_side [dict create]
foreach cell $scheduler_cells {
  set name [$cell getName]
  if {[regexp {^u_sched\.g_block\\\[(\d)\\\]} $name -> block_index]} {
    dict set block_side $name block$block_index
  } elseif {[regexp {^u_credit\.(count|returned)\\\[(\d+)\\\]} $name -> kind output]} {
    dict set block_side $name block[expr {$output / 4}]
  }
}
# Add the logic of each arm whose loads or drivers all lie in one block
set arm_cells {}
foreach cell $scheduler_cells {
  if {[dict get $arm_side [$cell getName]] ne "centre"} {
    lappend arm_cells $cell
  }
}
set block_side [join_sides $arm_cells $block_side]

# Leave the logic that two blocks of an arm share to the inner block
set shared 0
foreach cell $scheduler_cells {
  set name [$cell getName]
  if {![dict exists $block_side $name]} {
    switch [dict get $arm_side $name] {
      west {dict set block_side $name block1; incr shared}
      east {dict set block_side $name block2; incr shared}
      default {dict set block_side $name centre}
    }
  }
}
puts "Scheduler: $shared cells shared by the two blocks of an arm"

foreach side {centre block0 block1 block2 block3} {
  set cells($side) {}
}
foreach cell $scheduler_cells {
  set name [$cell getName]
  lappend cells([dict get $block_side $name]) $cell
}

# Put the threshold registers and their write logic in the centre, between
# the partitions' sc_thresh pins. Left free, they strung out along the
# vertical arm between the APB slave and the pins, and their write path
# was the worst path of run 171 (-91.2 ps).
set threshold_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_threshold[./]*} [$inst getName]] && ![dict exists $arm_side [$inst getName]]} {
    lappend threshold_cells $inst
    dict set arm_side [$inst getName] centre
  }
}
foreach cell [driving_logic [input_nets $threshold_cells] $registers] {
  if {[$cell getGroup] eq "NULL" && ![dict exists $arm_side [$cell getName]]} {
    lappend threshold_cells $cell
    dict set arm_side [$cell getName] centre
  }
}
set cells(centre) [concat $cells(centre) $threshold_cells]
puts "Scheduler: [llength $threshold_cells] threshold cells added"

guide_region scheduler [list \
  [list [expr {$west_right - $arm_root}] $south_top [expr {$east_left + $arm_root}] $north_bottom] \
  [list $west_right $scheduler_south $east_left $scheduler_north]] $cells(centre)
set block_split [expr {($arm_root + $scheduler_reach_horizontal) / 2.0}]
guide_region scheduler_block0 [list [list [expr {$west_right - $scheduler_reach_horizontal}] $south_top \
  [expr {$west_right - $block_split}] $north_bottom]] $cells(block0)
guide_region scheduler_block1 [list [list [expr {$west_right - $block_split}] $south_top \
  [expr {$west_right - $arm_root}] $north_bottom]] $cells(block1)
guide_region scheduler_block2 [list [list [expr {$east_left + $arm_root}] $south_top \
  [expr {$east_left + $block_split}] $north_bottom]] $cells(block2)
guide_region scheduler_block3 [list [list [expr {$east_left + $block_split}] $south_top \
  [expr {$east_left + $scheduler_reach_horizontal}] $north_bottom]] $cells(block3)
foreach {region side} {scheduler centre scheduler_block0 block0 scheduler_block1 block1 \
  scheduler_block2 block2 scheduler_block3 block3} {
  set cell_area 0.0
  foreach cell $cells($side) {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "Region %s: %.1f um2 of cells" $region $cell_area]
}

# Pass-through stages and repeaters by band. The base regions span the full
# width of each strip and both sides of the horizontal arm, so the placer
# was free to put a bit's stages beyond the counter memories from its pins
# (186 north stage bits in run 155), and the chains to the pins then
# crossed both memories on M6. Each band now keeps to the columns of its
# pins, whose centres pins.tcl uses as well.
set band_half_width 18.0
set band_centres [list [expr {($west_left + $west_right) / 2.0}] $centre_x \
  [expr {($east_left + $east_right) / 2.0}]]
set band_bits 192

proc pass_bit {cell} {
  set pattern {^u_pass_(?:north|south)\.q\\?\[([0-9]+)\\?\]}
  if {[regexp $pattern [$cell getName] -> bit]} {
    return $bit
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    # Skip the clock, whose net reaches every register before the tree
    if {$net eq "NULL" || [llength [$net getITerms]] > 3} {
      continue
    }
    foreach other [$net getITerms] {
      if {[regexp $pattern [[$other getInst] getName] -> bit]} {
        return $bit
      }
    }
  }
  return -1
}

# Split the stages into one region per band
foreach stage {pass_north pass_south} {
  set group [$block findGroup $stage]
  foreach band {0 1 2} {
    set members($band) {}
  }
  foreach cell [$group getInsts] {
    set bit [pass_bit $cell]
    if {$bit < 0} {
      error "$stage: no pass-through bit found for [$cell getName]"
    }
    lappend members([expr {$bit / $band_bits}]) $cell
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion $stage]
  if {$stage eq "pass_north"} {
    set y1 [expr {$die_height - $pass_band}]
    set y2 $die_height
  } else {
    set y1 0
    set y2 $pass_band
  }
  foreach band {0 1 2} side {west centre east} {
    set centre [lindex $band_centres $band]
    guide_region ${stage}_$side [list [list [expr {$centre - $band_half_width}] $y1 \
      [expr {$centre + $band_half_width}] $y2]] $members($band)
  }
}

# Put the side bands' repeaters in the restored rows under their pins,
# between the outer column hops and the scheduler's arm regions
set group [$block findGroup pass_repeaters]
set west_repeaters {}
set east_repeaters {}
foreach cell [$group getInsts] {
  set bit [pass_bit $cell]
  if {$bit < 0} {
    error "pass_repeaters: no pass-through bit found for [$cell getName]"
  }
  if {$bit < $band_bits} {
    lappend west_repeaters $cell
  } elseif {$bit >= 2 * $band_bits} {
    lappend east_repeaters $cell
  } else {
    error "pass_repeaters: bit $bit of the centre band found among the side repeaters"
  }
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion pass_repeaters]
guide_region pass_repeaters_west [list [list $rows_west $south_top \
  [expr {$west_right - $scheduler_reach_horizontal}] $north_bottom]] $west_repeaters
guide_region pass_repeaters_east [list [list [expr {$east_left + $scheduler_reach_horizontal}] \
  $south_top $rows_east $north_bottom]] $east_repeaters

# Drive the centre band's two long wires from strong cells and keep repair
# off them, as hops.tcl does for the link hops. Repair put its buffers on
# these wires in the nearest rows, which are the vertical arm's, and the
# chains between them then made a quarter to a third of the nets that
# cross the arm's centre on M3, M5 and M7 (run 175).
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set strong_inverter [[ord::get_db] findMaster INVx8_ASAP7_75t_R]
set north_group [$block findGroup pass_north_centre]
set driven 0
foreach flop [$north_group getInsts] {
  if {![[$flop getMaster] isSequential]} {
    continue
  }
  set flop_output NULL
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set flop_output $iterm
    }
  }
  set wire [$flop_output getNet]
  set repeater NULL
  foreach iterm [$wire getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
      set repeater [$iterm getInst]
    }
  }
  if {$repeater eq "NULL" || [llength [$wire getITerms]] != 2} {
    error "[$flop getName] does not drive a lone repeater"
  }
  set name "pass_driver_[pass_bit $flop]"
  set driver [odb::dbInst_create $block $strong_buffer $name]
  set short [odb::dbNet_create $block "${name}_net"]
  $flop_output disconnect
  $flop_output connect $short
  [$driver findITerm A] connect $short
  [$driver findITerm Y] connect $wire
  $north_group addInst $driver
  $repeater swapMaster $strong_inverter
  $wire setDoNotTouch 1
  [[$repeater findITerm Y] getNet] setDoNotTouch 1
  incr driven
}
global_connect
puts "Pass-through: $driven centre band bits driven by strong cells, kept from repair"

# Rejoin every region's cells in name order, because global placement
# follows the order in which cells join a region. Runs 154 and 155 placed
# one netlist with two orders and differed by 70 ps on the round path.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set name [$group getName]
    set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [$group getInsts]]
    odb::dbGroup_destroy $group
    set group [odb::dbGroup_create $region $name]
    foreach cell $ordered {
      $group addInst $cell
    }
    puts "Region [$region getName]: [llength $ordered] cells in name order"
  }
}
