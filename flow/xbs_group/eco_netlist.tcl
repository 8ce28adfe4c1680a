# Final netlist with the base's scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc
source [file join [file dirname [info script]] .. common scan.tcl]
set block [ord::get_db_block]

scan_swap scan_en

# Read the base's chains
set stream [open $::env(ECO_CHAINS)]
set chains [split [string trim [read $stream]] \n]
close $stream
set chained {}
foreach line $chains {
  foreach name [lindex $line 1] {
    dict set chained $name 1
  }
}

proc register_unit {name} {
  set unit ""
  regexp {^(.*)\.[^.]*$} [string map {\\ {}} $name] -> unit
  return $unit
}

# The new registers of a unit follow, in name order, the last of that
# unit's registers on the base's chains, so that they shift one after
# another from a flop of their own unit
set last_of_unit {}
foreach line $chains {
  foreach name [lindex $line 1] {
    dict set last_of_unit [register_unit $name] $name
  }
}
set new_registers {}
foreach inst [$block getInsts] {
  if {[scan_is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    dict lappend new_registers [register_unit [$inst getName]] [$inst getName]
  }
}
set follows {}
dict for {unit names} $new_registers {
  if {![dict exists $last_of_unit $unit]} {
    error "ECO netlist: the unit $unit of [lindex $names 0] has no register on the base's chains"
  }
  dict set follows [dict get $last_of_unit $unit] [lsort -dictionary $names]
  puts "ECO netlist: [llength $names] new registers in $unit"
}

# Stitch every chain in the base's order with the new registers inserted
set total 0
foreach line $chains {
  lassign $line index names
  set members {}
  foreach name $names {
    lappend members $name
    if {[dict exists $follows $name]} {
      lappend members {*}[dict get $follows $name]
    }
  }
  set previous [scan_input_net "scan_in\[$index\]"]
  set position 0
  foreach name $members {
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![scan_is_scan_flop $flop]} {
      error "ECO netlist: the base's chain $index holds $name, which the final netlist has no scan flop for"
    }
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $flop "${index}_$position"]
    incr position
  }
  scan_drive_output "scan_out\[$index\]" [$block findInst [lindex $members end]] $index BUFx2_ASAP7_75t_R
  puts "ECO netlist: chain $index with [llength $members] flops, [expr {[llength $members] - [llength $names]}] of them new"
  incr total [llength $members]
}
global_connect

# Every scan flop must lie on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[scan_is_scan_flop $inst]} {
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "ECO netlist: [$inst getName] lies on no chain"
    }
  }
}
if {$flops != $total} {
  error "ECO netlist: $total of $flops scan flops lie on the chains"
}

write_verilog $::env(ECO_NETLIST)
puts "ECO netlist: $::env(ECO_NETLIST)"
