# Scan chains of the base layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_DB) $::env(ECO_BASE_SDC)
set block [ord::get_db_block]

# Find the pin that a net reaches through buffers and inverters. Repair
# after routing left inverter pairs on some scan connections, so the
# buffer-only walk of the scan script stops there.
proc chain_reach {net pin_name {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin_name} {
      return $iterm
    }
  }
  if {$depth >= 40} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      set found [chain_reach [[$cell findITerm Y] getNet] $pin_name [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Find the output ports that a net reaches through buffers and inverters
proc chain_ports {net {depth 0}} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$depth >= 40} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      lappend ports {*}[chain_ports [[$cell findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $ports
}

# Follow each chain from its scan input and write its flops in order
set stream [open $::env(ECO_CHAINS) w]
set total 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  while {1} {
    set si [chain_reach $net SI]
    if {$si eq ""} {
      break
    }
    lappend members [[$si getInst] getName]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {"scan_out\[$index\]" ni [chain_ports $net]} {
    error "ECO chains: chain $index does not end on scan_out\[$index\]"
  }
  puts $stream [list $index $members]
  puts "ECO chains: chain $index with [llength $members] flops"
  incr total [llength $members]
}
close $stream

# Every scan flop must lie on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != $total} {
  error "ECO chains: $total of $flops scan flops lie on the chains"
}
