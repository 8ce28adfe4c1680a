# Routed ECO of the partition

# A layout that the router left with faults between nets is extracted
# with the faults kept, so that the final stage ends and the sign-off's
# routing check lists them
source $::env(EXTRACTION_FAULTS_TCL)

set block [ord::get_db_block]
set core [$block getCoreArea]
global eco_changed
set eco_changed {}

proc eco_master {stem inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "Routed ECO: no master ${stem}_ASAP7_75t_$flavour"
  }
  return $master
}

proc eco_resize {inst stem} {
  set master [eco_master $stem $inst]
  if {[$inst getMaster] eq $master} {
    return
  }
  puts "Routed ECO: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
  lappend ::eco_changed $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_db_inst {inst} {
  if {[catch {sta::sta_to_db_inst $inst} db_inst]} {
    return $inst
  }
  return $db_inst
}

proc eco_report_nets {file {between_nets 0}} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $file]
  foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} [read $stream]] {
    if {$between_nets && [string match *inst:* $sources]} {
      continue
    }
    foreach name [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $stream
  return $nets
}

# Route again the nets of the violations between nets that a detailed
# route left, as long as their count falls, up to four times. Each pass
# takes those nets' wires off and routes them alone.
proc eco_violation_count {file} {
  set stream [open $file]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

proc eco_route_again {drc_report} {
  set left [eco_violation_count $drc_report]
  for {set pass 1} {$pass <= 4 && $left > 0} {incr pass} {
    set nets [eco_report_nets $drc_report 1]
    if {[llength $nets] == 0} {
      break
    }
    global_route -start_incremental -allow_congestion
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $drc_report -verbose 1
    set now [eco_violation_count $drc_report]
    puts "Routed ECO: pass $pass routed the [llength $nets] nets of $left violations again, $now violations left"
    if {$now >= $left} {
      break
    }
    set left $now
  }
}

# Take out the fillers, noting their masters
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $filler_masters [$master getName]] < 0} {
    lappend filler_masters [$master getName]
  }
}
remove_fillers

# Open an incremental global route with the route stage's capacity
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental -allow_congestion

# Strengthen the port drivers
# The plane reads each output's edge from the partition's timing view,
# which counts the wire inside the partition as load on the port's driver.
# At SS, scan_out[0] and lk_row_out[195] went over the 320 ps limit there.
# Every scan output gets the stronger driver, and by the view's tables at
# the plane's loads the other ports below came within 80 ps of the limit.
set strong_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] lk_row_out[134] lk_row_out[195]
  sc_credit[1] sc_ig_cell[0] sc_ig_cell[1] sc_ig_cell[2] sc_ig_cell[3]}
set far_port_um 100
set port_buffers 0
foreach port $strong_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    error "Routed ECO: $port has no driver"
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [$block micronsToDbu 1.0]
  set x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]

  # Give a port that the repairs left on an inverter or a gate a buffer
  # of its own beside its pin
  if {![string match BUF* [[$driver getMaster] getName]]} {
    set net_hold [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_R \
      -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
      -buffer_name port_drive -net_name port_drive]
    set new_inst [eco_db_inst $buffer]
    $net setDoNotTouch $net_hold
    lappend eco_changed $new_inst
    incr port_buffers
    puts "Routed ECO: $port was driven by [$driver getName] ([[$driver getMaster] getName]), now by [$new_inst getName] beside its pin"
    continue
  }
  set hold [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  eco_resize $driver BUFx6f
  $driver setDoNotTouch $hold

  # Buffer a scan output again near its pin where its driver is far
  # away, so that the wire loads the old driver, not the port. Legalizing
  # can move the new buffer some rows away. Scan outputs
  # alone get this, because shift has nanoseconds of slack and the
  # functional ports have little.
  if {![string match scan_out* $port] || [eco_distance $driver $pin_x $pin_y] < $far_port_um} {
    continue
  }
  set net_hold [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_R \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
    -buffer_name port_drive -net_name port_drive]
  set new_inst [eco_db_inst $buffer]
  $new_inst setDoNotTouch $hold
  $net setDoNotTouch $net_hold
  lappend eco_changed $new_inst
  incr port_buffers
  puts "Routed ECO: $port buffered again by [$new_inst getName] beside its pin"
}

# Split the long leaves of the scan enable tree
# A leaf with over 200 um of wire reached its far SE pins with 333 ps
# edges at SS against the 320 ps limit. Its loads more than 25 um from the
# driver move onto a new buffer at their centre, and the driver grows.
set leaf_wire_um 200
set far_load_um 25
set nets [list [[$block findBTerm scan_en] getNet]]
set leaves {}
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
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getLength] > [$block micronsToDbu $leaf_wire_um]} {
    lappend leaves $net
  }
}
set split_leaves 0
foreach net $leaves {
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "Routed ECO: [$net getName] has over $leaf_wire_um um of wire but no buffer as its driver, left as it is"
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_distance $inst $driver_x $driver_y] > $far_load_um} {
      lappend far_pins $iterm
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far_pins] < 2} {
    continue
  }
  set x [$block dbuToMicrons [expr {$sum_x / [llength $far_pins]}]]
  set y [$block dbuToMicrons [expr {$sum_y / [llength $far_pins]}]]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[lsearch -exact $far_pins [sta::sta_to_db_pin $pin]] >= 0} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != [llength $far_pins]} {
    error "Routed ECO: found [llength $loads] of the [llength $far_pins] far loads of [$net getName]"
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list $x $y] -buffer_name scan_en_split -net_name scan_en_split]
  lappend eco_changed [eco_db_inst $buffer]
  eco_resize $driver BUFx8
  incr split_leaves
  puts "Routed ECO: [llength $loads] far loads of [$net getName] moved to [[eco_db_inst $buffer] getName]"
}

# Legalize the changed cells alone
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_changed $inst] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# Lift each stack's upper macro off the seam
source [file join [file dirname [info script]] seam_lift.tcl]

# Destroy the wires of the nets whose pins changed or moved
set reroute {}
foreach inst [concat $eco_changed $seam_lifted] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $reroute $net] < 0} {
      lappend reroute $net
    }
  }
}

# Add the nets of the route stage's violations between nets
# Violations against an instance are those at the memories' seam, whose
# nets the lift has taken already.
set faulty 0
foreach net [eco_report_nets [file join $::env(REPORTS_DIR) 5_route_drc.rpt] 1] {
  if {[lsearch -exact $reroute $net] < 0} {
    lappend reroute $net
    incr faulty
  }
}
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routed ECO: [llength $eco_changed] cells changed, $port_buffers port and $split_leaves leaf buffers added,\
  [llength $seam_lifted] macros lifted, [llength $reroute] nets to route again, $faulty of them for violations"

# Route the changed nets
set drc_report [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
global_route -end_incremental -allow_congestion
detailed_route -output_drc $drc_report -verbose 1
eco_route_again $drc_report

# Mend slew on the extracted wires
# The new routes of the lifted macros' nets can go round a crowded pin
# edge, and a long one then reaches its loads over the slew limit. The
# design is extracted, the slew misses are repaired, and the changed
# cells are legalized alone and their nets routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) route_eco.spef]
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
file delete $spef
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [$inst getMaster]
}
global_route -start_incremental -allow_congestion
repair_design
set slew_changed {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst] || [dict get $masters $inst] ne [$inst getMaster]} {
    lappend slew_changed $inst
  }
}
puts "Routed ECO: [llength $slew_changed] cells changed for slew"
if {[llength $slew_changed] > 0} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $slew_changed $inst] < 0} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement
  set reroute {}
  foreach inst $slew_changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $reroute $net] < 0} {
        lappend reroute $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "Routed ECO: [llength $reroute] nets to route again for slew"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
  eco_route_again $drc_report
} else {
  global_route -end_incremental -allow_congestion
}

# Fill the rows again
filler_placement $filler_masters
global_connect

# Take the grid's cuts off the memories' pin bands
source [file join [file dirname [info script]] pdn_cuts.tcl]

# Renaming and threshold ECO
source [file join [file dirname [info script]] .. common final_eco.tcl]
