# Link hops

# Keep repair off the link hops. Each hop joins two partition pins 12 um
# apart across an arm that has no rows, so a repair buffer would land in a
# margin or a strip and turn the hop into a detour.
set hops 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_blocks 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_blocks 0
      break
    }
  }
  if {$between_blocks} {
    set_dont_touch [get_nets [$net getName]]
    incr hops
  }
}
puts "Hops kept from repair: $hops"
