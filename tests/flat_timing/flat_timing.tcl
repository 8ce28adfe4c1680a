# Flat timing of the plane with its partitions

set corner $::env(FLAT_CORNER)
set partitions {u_group0 u_group1 u_group2 u_group3}
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "flat timing: $item: ok ($detail)"
  } else {
    puts "flat timing: $item: FAIL ($detail)"
    incr failures
  }
}

proc give_up {message} {
  puts "flat timing: FAIL: $message"
  exit 1
}

# Check the inputs before reading any
switch $corner {
  slow { set side max; set check setup }
  fast { set side min; set check hold }
  default { give_up "corner '$corner' is neither slow nor fast" }
}
if {$::env(FLAT_PARASITICS) ni {spef none} || $::env(FLAT_CLOCKS) ni {propagated ideal}} {
  give_up "parasitics '$::env(FLAT_PARASITICS)' or clocks '$::env(FLAT_CLOCKS)' unknown"
}
set parasitics [expr {$::env(FLAT_PARASITICS) eq "spef"}]
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_GROUP_NETLIST) \
  $::env(FLAT_PLANE_NETLIST) $::env(FLAT_SDC)]
if {$parasitics} {
  lappend inputs $::env(FLAT_GROUP_SPEF) $::env(FLAT_PLANE_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    give_up "$path is missing"
  }
}
if {![string is double -strict $::env(FLAT_TOP_SLACK_NS)]} {
  give_up "the top's own $check slack from its sign-off report is not a number: '$::env(FLAT_TOP_SLACK_NS)'"
}

# Read the cells and both levels, keeping the hierarchy so that the
# partitions' parasitics and pins can be named
puts "flat timing: $corner corner, $check"
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_GROUP_NETLIST)
read_verilog $::env(FLAT_PLANE_NETLIST)
link_design -hier xbs_plane
puts "flat timing: linked [llength [get_cells -hierarchical *]] cells and blocks"

# Annotate each level's wires
if {$parasitics} {
  read_spef $::env(FLAT_PLANE_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_GROUP_SPEF)
  }

  # Count the drivers left without parasitics, except those of nets that no
  # cell reads, which no extraction writes
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set lists {unannotated {} partial {}}
  set counts {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict lappend lists $section $name
    }
  }
  if {[dict size $counts] != 2} {
    give_up "cannot read the parasitic annotation report: [string range [string trim $annotation] 0 200]"
  }
  set loaded {unannotated {} partial {}}
  foreach kind {unannotated partial} {
    if {[llength [dict get $lists $kind]] != [dict get $counts $kind]} {
      give_up "the parasitic annotation report lists [llength [dict get $lists $kind]] $kind drivers, not [dict get $counts $kind]"
    }
    foreach name [dict get $lists $kind] {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $driver]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
        dict lappend loaded $kind $name
      }
    }
  }
  set missing [concat [dict get $loaded unannotated] [dict get $loaded partial]]
  verdict parasitics [expr {[llength $missing] == 0}] \
    "[llength [dict get $loaded unannotated]] loaded drivers unannotated, [llength [dict get $loaded partial]] partially,\
    [expr {[dict get $counts unannotated] + [dict get $counts partial] - [llength $missing]}] drivers of unloaded nets left out[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"
} else {
  puts "flat timing: no parasitics read, so wires are not timed and the figures are estimates"
}

# Constrain as the plane. The partitions' memories get the same 10% derate
# as in their own constraints, because the kit gives them a typical view only.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Describe one path by its slack and its ends
proc path_words {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "[format %.1f [get_property $path slack]] ps, $start to $end"
}

# Worst path of any kind
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  give_up "no $check path is timed"
}
set worst_slack [get_property $worst slack]
verdict $check [expr {$worst_slack >= 0}] "worst [path_words $worst]"

# Worst paths through a partition boundary
set boundary [get_pins -of_objects [get_cells $partitions]]
if {[llength $boundary] == 0} {
  give_up "the partitions have no pins to trace through"
}
set count $::env(FLAT_PATHS)
set crossing [find_timing_paths -through $boundary -path_delay $side \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $crossing] == 0} {
  give_up "no $check path crosses a partition boundary"
}
set index 0
foreach path $crossing {
  incr index
  puts "flat timing: crossing path $index: [path_words $path]"
}
set crossing_slack [get_property [lindex $crossing 0] slack]
verdict "$check-crossing" [expr {$crossing_slack >= 0}] \
  "worst of [llength $crossing] paths through the partition pins [format %.1f $crossing_slack] ps"

# Set beside the top's own figure, which times the partitions by their views
set top_slack [sta::time_sta_ui [expr {$::env(FLAT_TOP_SLACK_NS) * 1e-9}]]
puts "flat timing: top's own $check slack [format %.1f $top_slack] ps, flat [format %.1f $worst_slack] ps,\
  [format %+.1f [expr {$worst_slack - $top_slack}]] ps flat against the top"

puts "flat timing: $failures failures"
exit [expr {$failures ? 1 : 0}]
