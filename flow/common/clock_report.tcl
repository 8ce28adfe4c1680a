# Clock tree report, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set limit_ps $::env(CLOCK_SKEW_LIMIT_PS)

# Sort the clock pins into registers and memories
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend memories $pin
  } else {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  error "Clock report: no register clock pins found"
}
puts "Clock report: [llength $registers] register and [llength $memories] memory clock pins"

# Take the rising arrival of each pin at one corner, midway between early
# and late
proc arrivals {pins corner} {
  set values {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
      error "Clock report: no arrival at [get_full_name $pin] at $corner"
    }
    lappend values [expr {($early + $late) / 2.0}]
  }
  return $values
}

# Report insertion delay and skew at the corner of this session
set failed 0
set lines {}
foreach corner $::env(CORNERS) {
  set times [arrivals $registers $corner]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  if {$low <= 0.0} {
    puts "FAIL: $corner: a register clock pin sees no clock tree (arrival [format %.1f $low] ps)"
    set failed 1
  }
  if {$skew > $limit_ps} {
    puts "FAIL: $corner: skew [format %.1f $skew] ps over the limit of $limit_ps ps"
    set failed 1
  }
  set line [format "%-5s registers: insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f" $corner $mean $low $high $skew]
  if {[llength $memories]} {
    set memory_times [arrivals $memories $corner]
    append line [format "; memories %.1f to %.1f ps" [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]
  }
  puts "Clock report: $line"
  lappend lines [list $corner $mean $low $high $skew]
}

# Keep the figures for the level above
set out [open $::env(REPORT_FILE) a]
foreach line $lines {
  puts $out $line
}
close $out
if {$failed} {
  error "Clock report: failed"
}
puts "Clock report: passed, written to $::env(REPORT_FILE)"
