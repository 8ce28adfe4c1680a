# Scan insertion on the database

proc scan_flop_master {name} {
  if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $name -> size tail]} {
    return SDFH${size}_$tail
  }
  return ""
}

proc scan_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc scan_is_scan_flop {inst} {
  regexp {^SDF} [[$inst getMaster] getName]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Replace every plain rising-edge flop by the scan flop of the same drive.
# The instance keeps its name, so that registers still pair with the RTL.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $old_master]} {
      continue
    }
    set new_name [scan_flop_master $old_master]
    if {$new_name eq ""} {
      lappend kept "[$inst getName] ($old_master)"
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $new_name] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "Scan: $swapped flops swapped to scan flops, [llength $kept] sequential cells kept"
  foreach item $kept {
    puts "Scan: kept $item"
  }
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set candidate [$cell findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Use the net behind the port's input buffer where there is one.
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [scan_net_loads $net]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      set out [$cell findITerm Y]
      if {[$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  return $net
}

proc scan_output_net {flop index} {
  set block [ord::get_db_block]
  set out [$flop findITerm QN]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_net_$index"]
    $out connect $net
  }
  return $net
}

# Drop a driver that is left with nothing to drive, and what only fed it.
proc scan_remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [scan_net_loads $net]] || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [scan_net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [scan_net_driver $net]
      if {$driver ne "NULL"} {
        scan_remove_dangling [$driver getInst]
      }
    }
  }
}

# Let the last flop of a chain drive the scan output through a buffer of its
# own. The tied-off port may share its net with other constant outputs and
# pins, so it moves to a net of its own.
proc scan_drive_output {port flop index buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {[llength [$old_net getBTerms]] == 0 && [llength [scan_net_loads $old_net]] == 0} {
    set driver [scan_net_driver $old_net]
    if {$driver ne "NULL"} {
      scan_remove_dangling [$driver getInst]
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set name $port
  if {[$block findNet $name] ne "NULL"} {
    set name "scan_out_net_$index"
  }
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [scan_output_net $flop $index]
  [$buffer findITerm Y] connect $port_net
  set origin [$flop getLocation]
  $buffer setLocation [lindex $origin 0] [lindex $origin 1]
  $buffer setPlacementStatus PLACED
}

# Order flops along vertical bands, down one band and up the next, so that
# a chain follows the logic channels between the macro columns.
proc scan_order {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / ($band * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Stitch the scan flops of each clock into chains of nearly equal length.
# groups: clock port, first chain index, number of chains.
# A chain never ends on a flop whose name matches avoid_last (a
# synchronizer's first stage).
proc scan_stitch {groups avoid_last band buffer_master} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[scan_is_scan_flop $inst]} {
      dict lappend by_clock [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach {clock first count} $groups {
    if {![dict exists $by_clock $clock]} {
      error "Scan: no scan flops on clock $clock"
    }
    set flops [scan_order [dict get $by_clock $clock] $band]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set begin [expr {$total * $chain / $count}]
      set end [expr {$total * ($chain + 1) / $count - 1}]
      set members [lrange $flops $begin $end]
      set last [lindex $members end]
      if {$avoid_last ne "" && [string match $avoid_last [$last getName]]} {
        for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
          if {![string match $avoid_last [[lindex $members $i] getName]]} {
            set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
            break
          }
        }
      }
      set previous [scan_input_net "scan_in\[$index\]"]
      set position 0
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [scan_output_net $flop "${index}_$position"]
        incr position
      }
      scan_drive_output "scan_out\[$index\]" [lindex $members end] $index $buffer_master
      puts "Scan: chain $index on $clock with [llength $members] flops"
    }
    dict unset by_clock $clock
  }
  dict for {clock flops} $by_clock {
    error "Scan: [llength $flops] scan flops on clock '$clock' belong to no chain"
  }

  # Join the new output buffers to the supplies
  global_connect
}

# Find the pin that a net reaches through buffers alone, as repair leaves
# them on long scan connections and on the pass-through bus: a pin of the
# given name, or of the given instance where one is named.
proc scan_reach {net pin_name {inst ""} {depth 0}} {
  foreach iterm [scan_net_loads $net] {
    if {[[$iterm getMTerm] getName] eq $pin_name && ($inst eq "" || [[$iterm getInst] getName] eq $inst)} {
      return $iterm
    }
  }
  if {$depth >= 40} {
    return ""
  }
  foreach iterm [scan_net_loads $net] {
    set cell [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      set out [$cell findITerm Y]
      if {[$out getNet] ne "NULL"} {
        set found [scan_reach [$out getNet] $pin_name $inst [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Follow one chain from its scan input to its output buffer.
proc scan_chain_members {index} {
  set block [ord::get_db_block]
  set net [scan_input_net "scan_in\[$index\]"]
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "Scan: chain $index has no output buffer"
  }
  set members {}
  while {1} {
    set si [scan_reach $net SI]
    if {$si eq ""} {
      break
    }
    lappend members [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {[scan_reach $net A "scan_out_buffer_$index"] eq ""} {
    error "Scan: chain $index does not end on scan_out_buffer_$index"
  }
  return $members
}

# Order each chain again once the clock tree stands: the flops of one leaf
# of the tree follow one another, and the leaves follow the chain's old
# order. A shift from flop to flop then stays within a leaf, where the clock
# arrives at once, and needs no hold buffer except between leaves.
proc scan_reorder_by_leaf {avoid_last} {
  set block [ord::get_db_block]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    if {[$block findInst "scan_out_buffer_$index"] eq "NULL"} {
      continue
    }
    set members [scan_chain_members $index]
    set leaves {}
    set groups {}
    set position 0
    foreach flop $members {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf $position
      }
      dict lappend groups $leaf $flop
      incr position
    }
    set ordered {}
    foreach {leaf first} [lsort -stride 2 -index 1 -integer $leaves] {
      set ordered [concat $ordered [dict get $groups $leaf]]
    }
    set last [lindex $ordered end]
    if {$avoid_last ne "" && [string match $avoid_last [$last getName]]} {
      for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match $avoid_last [[lindex $ordered $i] getName]]} {
          set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
          break
        }
      }
    }

    # Rewire the scan inputs in the new order and move the output buffer
    set previous [scan_input_net "scan_in\[$index\]"]
    set left {}
    foreach flop $ordered {
      set si [$flop findITerm SI]
      lappend left [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set buffer_input [[$block findInst "scan_out_buffer_$index"] findITerm A]
    lappend left [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    # Drop the repair buffers that the old order left driving nothing
    foreach net $left {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[llength [scan_net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        scan_remove_dangling [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
    puts "Scan: chain $index ordered again over [dict size $leaves] clock leaves, [llength $ordered] flops"
    incr chains
  }
  if {$chains == 0} {
    error "Scan: no stitched chains found to order again"
  }
}
