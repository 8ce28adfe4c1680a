# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Place a list of ports along one edge, one after the other, alternating
# between the given layers. The position counts from the south-east
# corner along the east and south edges, and from the north-west corner
# along the west edge.
proc place_pin_run {ports edge start step layers} {
  upvar width width height height
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      east { set location [list $width $position] }
      south { set location [list [expr {$width - $position}] 0] }
      west { set location [list 0 [expr {$height - $position}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Scheduler interface, within 30 um of the south-east corner. The pitch
# keeps each layer's pins on its tracks in the mirrored copies.
set scheduler [concat [bus sc_req_valid 0 15] [bus sc_req_multi 0 15] [bus sc_req_prio 0 15] \
  [bus sc_credit 0 3] [bus sc_ig_cell 0 3] [bus sc_grant 0 19] [bus sc_xsel 0 19] [bus sc_thresh 0 10]]
place_pin_run $scheduler east 2.0 0.192 {M4 M6}

# Clock, reset and test, next to the scheduler pins
set control [concat clk rst_n scan_en [bus scan_in 0 3] [bus scan_out 0 3]]
place_pin_run $control east 30.5 0.25 {M4 M6}

# Row hops on the east edge; each output sits one pitch from the input of
# the same index, so that the mirrored neighbour's pin lies across the arm.
# The relayed links come first, those of channel A's column hops nearest
# the corner, since the relay from a column hop to a row hop is the
# partition's longest path and has 220 ps of the cycle.
set row {}
foreach {first last} {384 511 256 383 0 255} {
  for {set i $first} {$i <= $last} {incr i} {
    lappend row "lk_row_out\[$i\]" "lk_row_in\[$i\]"
  }
}
place_pin_run $row east 34.0 0.096 {M4 M6}

# Column hops on the south edge, interleaved in the same way, in two runs
# under the two logic channels. Under the middle stacks the hops would
# find only the narrow band below the stacks to reach either channel.
set column_east {}
set column_west {}
for {set i 0} {$i < 128} {incr i} {
  lappend column_east "lk_col_out\[$i\]" "lk_col_in\[$i\]"
  lappend column_west "lk_col_out\[[expr {$i + 128}]\]" "lk_col_in\[[expr {$i + 128}]\]"
}
place_pin_run $column_east south 19.048 0.072 {M5 M3}
place_pin_run $column_west south 72.904 0.072 {M5 M3}

# Cell ports on the west edge, ingress to the north and egress to the south
set ingress {}
for {set q 0} {$q < 4} {incr q} {
  lappend ingress "ig_valid\[$q\]" "ig_first\[$q\]" "ig_ready\[$q\]"
  set ingress [concat $ingress [bus ig_dest [expr {4 * $q}] [expr {4 * $q + 3}]] \
    [bus ig_data [expr {64 * $q}] [expr {64 * $q + 63}]]]
}
place_pin_run $ingress west 4.0 0.288 {M4 M6}
set egress {}
for {set e 0} {$e < 4} {incr e} {
  lappend egress "eg_valid\[$e\]" "eg_first\[$e\]" "eg_credit\[$e\]"
  set egress [concat $egress [bus eg_data [expr {64 * $e}] [expr {64 * $e + 63}]]]
}
place_pin_run $egress west [expr {$height / 2 + 4.0}] 0.288 {M4 M6}
