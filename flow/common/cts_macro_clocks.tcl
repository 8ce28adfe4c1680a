# Macro clock pins off the tree

# Take the clock pins of the memories off their nets before the tree is
# built. The tree builder would give them a tree of their own, clocked far
# from the registers that they talk to; they join the register tree after
# it is built. A hardened block stays on the tree, which drives its clock
# pin early by the insertion delay of its timing view.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::detached_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::detached_clock_pins] memory clock pins taken off before the tree"
