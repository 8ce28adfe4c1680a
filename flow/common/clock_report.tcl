# Clock tree report, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set spread_limit $::env(CLOCK_SPREAD_LIMIT_PS)
set port_limit $::env(CLOCK_PORT_LIMIT_PS)
foreach limit [list $spread_limit $port_limit] {
  if {![string is double -strict $limit] || $limit <= 0} {
    error "Clock report: a limit must be a positive number of ps, not '$limit'"
  }
}
set corner $::env(CORNERS)

# Find the registers on port paths
set port_cells {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

# Follow a clock pin's net up to the clock port and name the clock gate
# on the way, if any
set block [ord::get_db_block]
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Sort the clock pins into registers and memories, and the registers by
# port, unit and clock gate
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell is_memory] || [string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend memories $pin
    continue
  }
  set unit [regsub {\[.*} [lindex [split $name .] 0] {}]
  set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
  set gate [expr {[clock_gate $iterm] eq "" ? "ungated" : "gated"}]
  set port [dict exists $port_cells $name]
  lappend registers [list $pin $unit $gate $port]
}
if {[llength $registers] == 0} {
  error "Clock report: no register clock pins found"
}
set port_count [llength [lsearch -all -index 3 $registers 1]]
if {$port_count == 0} {
  error "Clock report: no register on a port path found"
}
puts "Clock report: [llength $registers] register clock pins ($port_count on port paths) and [llength $memories] memory clock pins"

# Take the rising arrival of each pin, midway between early and late
proc arrival {pin corner} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
    error "Clock report: no arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean $low $high [expr {$high - $low}]
}

# Measure every register against the mean of all of them
set times {}
set groups {}
set port_times {}
foreach register $registers {
  lassign $register pin unit gate port
  set time [arrival [lindex $register 0] $corner]
  lappend times $time
  dict lappend groups "$unit $gate" $time
  if {$port} {
    lappend port_times [list $time [get_full_name $pin]]
  }
}
lassign [summary $times] mean low high spread
set worst_port [lindex [lsort -real -decreasing -index 0 [lmap entry $port_times {
  list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
}]] 0]
lassign $worst_port port_offset port_pin

# Report the sink groups
puts "Clock report: $corner sink groups (count, mean, min, max in ps)"
foreach key [lsort [dict keys $groups]] {
  lassign [summary [dict get $groups $key]] group_mean group_low group_high
  puts [format "Clock report:   %-26s %5d %7.1f %7.1f %7.1f" $key [llength [dict get $groups $key]] $group_mean $group_low $group_high]
}
set line [format "%-5s registers: insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f; port registers within %.1f of the mean" \
  $corner $mean $low $high $spread $port_offset]
if {[llength $memories]} {
  set memory_times [lmap pin $memories {arrival $pin $corner}]
  append line [format "; memories %.1f to %.1f ps" [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]
}
puts "Clock report: $line"

# Hold the tree to the skew budget
set failed 0
if {$low <= 0.0} {
  puts "FAIL: $corner: a register clock pin sees no clock tree (arrival [format %.1f $low] ps)"
  set failed 1
}
if {$spread > $spread_limit} {
  puts "FAIL: $corner: register skew [format %.1f $spread] ps over the budget of $spread_limit ps"
  set failed 1
}
if {$port_offset > $port_limit} {
  puts "FAIL: $corner: port register $port_pin lies [format %.1f $port_offset] ps from the mean, over the budget of $port_limit ps"
  set failed 1
}

# Keep the figures for the level above
set out [open $::env(REPORT_FILE) a]
puts $out [list $corner $mean $low $high $spread $port_offset]
close $out
if {$failed} {
  error "Clock report: failed"
}
puts "Clock report: $corner within the budget, written to $::env(REPORT_FILE)"
