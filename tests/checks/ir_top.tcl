# Static drop of the top, partitions as distributed loads

# The drop analysis puts all of an instance's current on one node for each
# of its supply pin shapes, at the instance's centre column. A partition
# draws 0.2 A, and its current reaches the top's grid through every via
# between its M6 supply pins and the top's M7 straps. So each partition's
# lumped load is set to zero here, and a small load instance stands over
# every such crossing. Each M6 pin takes the share of the partition's
# current that it carried in the partition's own drop analysis, split
# evenly among the pin's crossings.
proc fail {message} {
  puts "ir top: FAIL: $message"
  exit 1
}

foreach name {IR_TOP_LEFS IR_TOP_LIBS IR_TOP_DEF IR_TOP_RC IR_TOP_PARTITION IR_TOP_PARTITION_MW IR_TOP_LIMIT IR_TOP_WORK IR_TOP_VOLTS
    IR_TOP_POWER_TABLE IR_TOP_PIN_CURRENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(IR_TOP_LEFS) $::env(IR_TOP_LIBS) $::env(IR_TOP_DEF) $::env(IR_TOP_RC) $::env(IR_TOP_POWER_TABLE) \
    $::env(IR_TOP_PIN_CURRENTS)/VDD.current.csv $::env(IR_TOP_PIN_CURRENTS)/VSS.current.csv] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
if {![string is double -strict $::env(IR_TOP_PARTITION_MW)] || $::env(IR_TOP_PARTITION_MW) <= 0} {
  fail "the partition's power '$::env(IR_TOP_PARTITION_MW)' is not a number of mW"
}
if {![string is double -strict $::env(IR_TOP_LIMIT)] || $::env(IR_TOP_LIMIT) <= 0} {
  fail "the limit '$::env(IR_TOP_LIMIT)' is not a number of percent"
}
set macro_mw [expr {[info exists ::env(IR_TOP_MACRO_MW)] ? $::env(IR_TOP_MACRO_MW) : ""}]
if {[llength $macro_mw] % 2 != 0} {
  fail "the macro powers '$macro_mw' are not pairs of a macro and mW"
}
foreach {macro mw} $macro_mw {
  if {![string is double -strict $mw] || $mw < 0} {
    fail "the power '$mw' of $macro is not a number of mW"
  }
}
set work $::env(IR_TOP_WORK)
file mkdir $work

# Drop the figures of an earlier run, which the sum would otherwise read
file delete $work/drops.json
set volts $::env(IR_TOP_VOLTS)
set partition $::env(IR_TOP_PARTITION)

# Load cells: one for each rail, a pin on M6 and nothing else
set lef [open $work/ir_loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set lib [open $work/ir_loads.lib w]
puts $lib "library (ir_loads) {\n  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n  capacitive_load_unit (1,ff) ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;\n  nom_voltage : $volts ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO ir_load_$net\n  CLASS BLOCK ;\n  SIZE 0.096 BY 0.096 ;\n  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.096 0.096 ;\n    END\n  END $net\nEND ir_load_$net"
  puts $lib "  cell (ir_load_$net) {\n    area : 0 ;\n  }"
}
puts $lef "END LIBRARY"
close $lef
puts $lib "}"
close $lib

# Read the level
puts "ir top: reading $::env(IR_TOP_DEF)"
foreach path $::env(IR_TOP_LEFS) {
  read_lef $path
}
read_lef $work/ir_loads.lef
foreach path $::env(IR_TOP_LIBS) {
  read_liberty $path
}
read_liberty $work/ir_loads.lib
read_def $::env(IR_TOP_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the workload power of every instance, as the plane's sign-off run
# gave it from its simulated activity
set table_path $::env(IR_TOP_POWER_TABLE)
puts "ir top: reading $table_path"
set stream [open $table_path]
set header [split [gets $stream] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set watts_column [lsearch -exact $header total_w]
if {$name_column < 0 || $cell_column < 0 || $watts_column < 0} {
  fail "$table_path has no columns instance, cell and total_w"
}
set powers [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields $watts_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $watts] || $watts < 0} {
    fail "$table_path: cannot read '$line'"
  }
  dict set powers [lindex $fields $name_column] [list [lindex $fields $cell_column] $watts]
}
close $stream
if {[dict size $powers] == 0} {
  fail "$table_path holds no instance"
}

# Sheet and via resistance from the platform's wire settings, which give
# ohms per um at each layer's minimum width. M8 and M9 have none there, and
# take M7's sheet resistance.
set stream [open $::env(IR_TOP_RC)]
set settings [read $stream]
close $stream
set layers 0
foreach {- name kohms} [regexp -all -inline -- {-layer (M\d) -resistance (\S+)} $settings] {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
  incr layers
}
foreach {- name kohms} [regexp -all -inline -- {-via (V\d) -resistance (\S+)} $settings] {
  [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
  incr layers
}
if {$layers != 15} {
  fail "$::env(IR_TOP_RC) gives only $layers layer and via resistances"
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# Placed box of a master's shape
proc placed_box {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [$box xMin]
  set y [$box yMin]
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
    MX {return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]]}
    MY {return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]]}
    R180 {return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]]}
  }
  fail "[$inst getName] stands in orientation [$inst getOrient]"
}

# Give the top's own cells their workload power. A macro adds the power
# that the specification's limits count for it beyond its Liberty view.
set partitions {}
set missing {}
set changed {}
set matched 0
set top_watts 0.0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$cell eq $partition} {
    lappend partitions $inst
    incr matched [dict exists $powers $name]
    continue
  }
  if {![dict exists $powers $name]} {
    lappend missing $name
    continue
  }
  incr matched
  lassign [dict get $powers $name] table_cell watts
  if {$table_cell ne $cell} {
    lappend changed $name
    continue
  }
  if {[dict exists $macro_mw $cell]} {
    set watts [expr {$watts + [dict get $macro_mw $cell] / 1000.0}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_watts [expr {$top_watts + $watts}]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances of the layout have no power in $table_path, such as [lindex $missing 0]"
}
if {[llength $changed] > 0} {
  fail "$table_path gives another cell to [llength $changed] instances of the layout, such as [lindex $changed 0]"
}
if {$matched != [dict size $powers]} {
  fail "$table_path names [expr {[dict size $powers] - $matched}] instances that the layout lacks"
}
if {[llength $partitions] == 0} {
  fail "no instance of $partition in $::env(IR_TOP_DEF)"
}
puts "ir top: top's own cells: [format %.2f [expr {$top_watts * 1000}]] mW at the workload activity"

# Index of the pin shape under a node, or -1
proc shape_at {shapes x y} {
  set index 0
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $index
    }
    incr index
  }
  return -1
}

# Loads over every crossing of a partition's M6 pins with the top's M7 straps
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set partition_watts [expr {$::env(IR_TOP_PARTITION_MW) / 1000.0}]
set partition_master [[lindex $partitions 0] getMaster]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # Pin shapes of the partition on M6
  set shapes {}
  foreach mpin [[$partition_master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m6} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Find where the top's straps cross each pin of each partition
  set crossings [dict create]
  foreach inst $partitions {
    set count 0
    foreach shape $shapes {
      lassign [placed_box $inst {*}$shape] px1 py1 px2 py2
      set points {}
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {max($px1, $sx1) < min($px2, $sx2) && max($py1, $sy1) < min($py2, $sy2)} {
          lappend points [list [expr {(max($px1, $sx1) + min($px2, $sx2)) / 2}] \
            [expr {(max($py1, $sy1) + min($py2, $sy2)) / 2}]]
        }
      }
      dict lappend crossings [$inst getName] $points
      incr count [llength $points]
    }
    if {$count == 0} {
      fail "[$inst getName]: no M7 strap of $net_name crosses its [llength $shapes] M6 pins"
    }
  }

  # Sum the current that enters the partition's grid from each pin in its
  # own drop analysis. A resistor with one end on a pin carries current
  # into the grid. An M6 node off every pin means the analysis had other
  # pins than this abstract.
  set path $::env(IR_TOP_PIN_CURRENTS)/$net_name.current.csv
  set stream [open $path]
  if {![string match "Node0 Layer,*" [gets $stream]]} {
    fail "$path does not list the currents of resistors"
  }
  set amps [lrepeat [llength $shapes] 0.0]
  while {[gets $stream line] >= 0} {
    if {[string first M6 $line] < 0} {
      continue
    }
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![string is double -strict $current]} {
      fail "$path: cannot read '$line'"
    }
    set ends {}
    foreach layer [list $layer0 $layer1] x [list $x0 $x1] y [list $y0 $y1] {
      if {$layer ne "M6"} {
        lappend ends -1
        continue
      }
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        fail "$path: cannot read '$line'"
      }
      set index [shape_at $shapes [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      if {$index < 0} {
        fail "$path: the M6 node at ($x, $y) lies on no $net_name pin of $partition"
      }
      lappend ends $index
    }
    lassign $ends end0 end1
    if {$end0 != $end1} {
      set index [expr {max($end0, $end1)}]
      lset amps $index [expr {[lindex $amps $index] + abs($current)}]
    }
  }
  close $stream
  set total 0.0
  foreach shape $shapes current $amps {
    if {$current <= 0} {
      fail "$path: no current enters the grid from the $net_name pin at ([join [lmap value $shape {expr {$value / double($dbu)}}] {, }])"
    }
    set total [expr {$total + $current}]
  }
  puts "ir top: $partition $net_name: [llength $shapes] M6 pins carry [format %.1f [expr {$total * 1000}]] mA in $path,\
    [format %.2f [expr {[tcl::mathfunc::min {*}$amps] * 1000}]] to [format %.2f [expr {[tcl::mathfunc::max {*}$amps] * 1000}]] mA a pin"

  # Place the loads, each pin's share of the partition's power split among
  # its crossings
  set master [$db findMaster ir_load_$net_name]
  foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    set index 0
    set shares {}
    foreach points [dict get $crossings [$inst getName]] current $amps shape $shapes {
      if {[llength $points] == 0} {
        lassign [placed_box $inst {*}$shape] px1 py1 px2 py2
        fail "[$inst getName]: no M7 strap of $net_name crosses its M6 pin at ([expr {$px1 / double($dbu)}], [expr {$py1 / double($dbu)}])"
      }
      set share [expr {$partition_watts * $current / $total / [llength $points]}]
      lappend shares $share
      foreach point $points {
        lassign $point x y
        set load [odb::dbInst_create $block $master ir_load_[$inst getName]_${net_name}_[incr index]]
        $load setOrigin [expr {$x - 48}] [expr {$y - 48}]
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst [$load getName] -power $share
      }
    }
    puts "ir top: [$inst getName] $net_name: [llength $shapes] M6 pins, $index crossings at\
      [format %.3f [expr {[tcl::mathfunc::min {*}$shares] * 1000}]] to [format %.3f [expr {[tcl::mathfunc::max {*}$shares] * 1000}]] mW each"
  }
}

# Solve each rail, fed at the level's supply pins
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
set drops {}
foreach net_name {VDD VSS} {
  set csv $work/$net_name.voltage.csv
  file delete $csv
  analyze_power_grid -net $net_name -voltage_file $csv
  if {![file readable $csv]} {
    fail "the analysis of $net_name wrote no voltages"
  }

  # Worst instance on the rail
  set stream [open $csv]
  gets $stream
  set worst -1.0
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    if {![string is double -strict $voltage]} {
      fail "$csv: cannot read '$line'"
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name ($x, $y)"
    }
  }
  close $stream
  if {$rows == 0} {
    fail "$csv holds no instance"
  }
  set percent [expr {100.0 * $worst / $volts}]
  lappend drops "\"$net_name\": [format %.4f $percent]"
  set verdict [expr {$percent <= $::env(IR_TOP_LIMIT) ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "ir top: $net_name: $verdict ([format %.3f $percent]% against $::env(IR_TOP_LIMIT)%, [format %.1f [expr {$worst * 1000}]] mV at $where)"
}

# Drops for the sum of the levels
set stream [open $work/drops.json w]
puts $stream "{\"name\": \"[$block getName]\", \"layout\": \"$::env(IR_TOP_DEF)\",\
  \"partition_mw\": $::env(IR_TOP_PARTITION_MW), \"pin_currents\": \"$::env(IR_TOP_PIN_CURRENTS)\",\
  \"power_table\": \"$table_path\", \"top_mw\": [format %.3f [expr {$top_watts * 1000}]],\
  \"drops\": {[join $drops {, }]}}"
close $stream
exit $failed
