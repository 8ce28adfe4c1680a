# Floorplan check against broken layouts

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set work $::env(CHECK_WORK)
file mkdir $work

# Write one broken copy of the placed design, then undo the change
proc broken_copy {name change undo} {
  global work
  uplevel #0 $change
  write_def $work/$name.def
  uplevel #0 $undo
  return $work/$name.def
}

# Flip a buffer macro of a west stack, so that its pins face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set macro $inst
  }
}
set cases {}
lappend cases flipped-macro macro-stacks [broken_copy flipped_macro {
  $macro setPlacementStatus PLACED
  $macro setOrient R0
} {
  $macro setOrient MY
  $macro setPlacementStatus FIRM
}]

# Move a row hop output to the west edge
set pin [lindex [[$block findBTerm {lk_row_out[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set width [expr {[$box xMax] - [$box xMin]}]
lappend cases moved-pin pin-sides [broken_copy moved_pin {
  odb::dbBox_destroy $box
  set box [odb::dbBox_create $pin $layer 0 [lindex $old 1] $width [lindex $old 3]]
} {
  odb::dbBox_destroy $box
  set box [odb::dbBox_create $pin $layer {*}$old]
}]

# Move a column hop pair of channel A to the north edge, in step so that the
# pair stays together
set north {}
foreach name {lk_col_out[200] lk_col_in[200]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend north [list $pin [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set die [$block getDieArea]
lappend cases north-hops pin-sides [broken_copy north_hops {
  foreach item $north {
    lassign $item pin layer old
    lassign $old x0 y0 x1 y1
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - ($y1 - $y0)}] $x1 [$die yMax]
  }
} {
  foreach item $north {
    lassign $item pin layer old
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin $layer {*}$old
  }
}]

# Lift a listed column hop of channel B onto M7, above the partition's layers
set pin [lindex [[$block findBTerm {lk_col_in[10]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set hop_layer [$box getTechLayer]
set hop_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set m7 [[ord::get_db_tech] findLayer M7]
lappend cases hop-on-m7 pin-sides [broken_copy hop_on_m7 {
  odb::dbBox_destroy [lindex [$pin getBoxes] 0]
  odb::dbBox_create $pin $m7 {*}$hop_box
} {
  odb::dbBox_destroy [lindex [$pin getBoxes] 0]
  odb::dbBox_create $pin $hop_layer {*}$hop_box
}]

# Cut the first scan chain after its first flop
set first ""
set nets [list [[$block findBTerm {scan_in[0]}] getNet]]
while {$first eq "" && [llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {$first eq ""} {
  error "no scan flop found behind scan_in\[0\]"
}
set chain_net [[[$first getInst] findITerm QN] getNet]
set second ""
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set second $iterm
  }
}
lappend cases cut-chain scan-chains [broken_copy cut_chain {
  $second disconnect
} {
  $second connect $chain_net
}]

# Pair the unchanged layout with a listing line that the check cannot read
set listing $::env(CHECK_LISTED)
set bad_listing $work/bad_listing
set stream [open $bad_listing w]
puts $stream "pin-sides lk_col_* the column hops of channel B"
close $stream
set unchanged $work/unchanged.def
write_def $unchanged
lappend cases unreadable-listing listing $unchanged

# Pair it with a listing line that covers no pin
set stale_listing $work/stale_listing
set stream [open $stale_listing w]
puts $stream "pin-sides layer lk_col_in\[0:75\] 0.0 200.0 a rule that these pins do not break"
close $stream
lappend cases stale-listing listing $unchanged

# Each broken copy must fail the check on its own item, with the listing in
# place
set missed 0
foreach {name item def} $cases {
  set log $work/$name.log
  set case_listing $listing
  if {$name eq "unreadable-listing"} {
    set case_listing $bad_listing
  } elseif {$name eq "stale-listing"} {
    set case_listing $stale_listing
  }
  set status [catch {
    exec env CHECK_DEF=$def CHECK_LISTED=$case_listing \
      openroad -no_init -no_splash -exit tests/floorplan_check.tcl > $log 2>@1
  }]
  set text [read [set stream [open $log]]]
  close $stream
  if {$status && [string match "*$item: FAIL*" $text]} {
    puts "floorplan case $name: caught by $item"
  } else {
    puts "floorplan case $name: MISSED, $item did not fail (see $log)"
    incr missed
  }
}
puts "floorplan cases: [expr {[llength $cases] / 3 - $missed}] of [expr {[llength $cases] / 3}] caught"
exit [expr {$missed ? 1 : 0}]
