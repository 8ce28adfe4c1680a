# Static drop of the top, partitions as distributed loads

# The drop analysis puts all of an instance's current on one node for each
# of its supply pin shapes, at the instance's centre column. A partition
# draws 0.2 A, and its current reaches the top's grid through every via
# between its M6 supply pins and the top's M7 straps. So each partition's
# lumped load is set to zero here, and a small load instance stands over
# every such crossing, with an equal share of the partition's power. The
# equal shares show no hot spot inside a partition; the partition's own
# sign-off judges its drop from these pins inward.
proc fail {message} {
  puts "ir top: FAIL: $message"
  exit 1
}

foreach name {IR_TOP_LEFS IR_TOP_LIBS IR_TOP_DEF IR_TOP_RC IR_TOP_PARTITION IR_TOP_PARTITION_MW IR_TOP_LIMIT IR_TOP_WORK IR_TOP_VOLTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(IR_TOP_LEFS) $::env(IR_TOP_LIBS) $::env(IR_TOP_DEF) $::env(IR_TOP_RC)] {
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

# The top's own cells draw the power that timing analysis gives them at the
# default switching activity
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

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

# Loads over every crossing of a partition's M6 pins with the top's M7 straps
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set partition_watts [expr {$::env(IR_TOP_PARTITION_MW) / 1000.0}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  fail "no instance of $partition in $::env(IR_TOP_DEF)"
}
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
  set master [$db findMaster ir_load_$net_name]
  foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    set crossings {}
    set pins 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} {
          continue
        }
        incr pins
        lassign [placed_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] px1 py1 px2 py2
        foreach strap $straps {
          lassign $strap sx1 sy1 sx2 sy2
          if {max($px1, $sx1) < min($px2, $sx2) && max($py1, $sy1) < min($py2, $sy2)} {
            lappend crossings [list [expr {(max($px1, $sx1) + min($px2, $sx2)) / 2}] \
              [expr {(max($py1, $sy1) + min($py2, $sy2)) / 2}]]
          }
        }
      }
    }
    if {[llength $crossings] == 0} {
      fail "[$inst getName]: no M7 strap of $net_name crosses its $pins M6 pins"
    }
    set share [expr {$partition_watts / [llength $crossings]}]
    set index 0
    foreach point $crossings {
      lassign $point x y
      set load [odb::dbInst_create $block $master ir_load_[$inst getName]_${net_name}_[incr index]]
      $load setOrigin [expr {$x - 48}] [expr {$y - 48}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$load getName] -power $share
    }
    puts "ir top: [$inst getName] $net_name: $pins M6 pins, [llength $crossings] crossings at [format %.3f [expr {$share * 1000}]] mW each"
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
  \"partition_mw\": $::env(IR_TOP_PARTITION_MW), \"drops\": {[join $drops {, }]}}"
close $stream
exit $failed
