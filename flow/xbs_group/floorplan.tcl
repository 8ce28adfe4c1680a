# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the buffer macros by pair and half, and the register files by bank
# group, from the instance names of the cell buffer and the queue manager
set buffers {}
set regfiles {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {g_pair\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]} $name -> pair half]} {
        error "Floorplan: buffer macro $name has no pair and half in its name"
      }
      dict set buffers [expr {2 * $pair + $half}] $name
    }
    fakeregfile_128x64 {
      if {![regexp {g_(next|free)\\?\[(\d)\\?\]} $name -> kind group]} {
        error "Floorplan: register file $name has no bank group in its name"
      }
      dict set regfiles [expr {2 * $group + ($kind eq "free")}] $name
    }
  }
}
if {[dict size $buffers] != 8 || [dict size $regfiles] != 4} {
  error "Floorplan: expected 8 buffer macros and 4 register files, found [dict size $buffers] and [dict size $regfiles]"
}

set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set rf [[ord::get_db] findMaster fakeregfile_128x64]
set rf_width [expr {[$rf getWidth] / double($dbu)}]
set rf_height [expr {[$rf getHeight] / double($dbu)}]

# Keep-out around every macro, in x and in y; the same values cut the rows
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Columns, west to east: stack A0 (MY), channel A, stack A1 (R0), stack
# B0 (MY), channel B, stack B1 (R0). A1 and B0 stand back to back, and
# the two channels share the rest of the width.
set channel [expr {($core_right - $core_left - 4 * $ram_width - 2 * $halo_x) / 2.0}]
puts "Floorplan: bank channels [format %.2f $channel] um wide, halos included"
set stack_a0 [expr {$core_left + $halo_x}]
set stack_a1 [expr {$stack_a0 + $ram_width + $channel}]
set stack_b0 [expr {$stack_a1 + $ram_width}]
set stack_b1 [expr {$stack_b0 + $ram_width + $channel}]

# Stacks stand against the south edge. The band that is left along the
# north edge joins the two channels on M2 and M4; along the south edge,
# under the middle stacks, it filled with the column hops' turns.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set lower_row [expr {$core_bottom + $halo_y}]
set upper_row [expr {$lower_row + $ram_height}]

# Buffer pair p (bank group p/2) takes one row across its group's channel,
# half 0 on the west side (MY, pins east) and half 1 on the east side (R0,
# pins west), so that all pins face the channel.
set columns [list $stack_a0 $stack_a1 $stack_b0 $stack_b1]
for {set index 0} {$index < 8} {incr index} {
  set group [expr {$index / 4}]
  set pair [expr {($index / 2) % 2}]
  set half [expr {$index % 2}]
  set x [lindex $columns [expr {2 * $group + $half}]]
  set y [expr {$pair ? $upper_row : $lower_row}]
  place_macro -macro_name [dict get $buffers $index] -location [list $x $y] \
    -orientation [expr {$half ? "R0" : "MY"}]
}

# Register files: the next pointers and the free list of a bank group stand
# in the middle of its channel, between the address pins of the lower row
# (at its top) and those of the upper row, pins towards the partition's centre
set y [expr {$lower_row + $ram_height + ($ram_height - 2 * $rf_height - 2 * $halo_y) / 2.0}]
set slots [list \
  [expr {$stack_a0 + $ram_width + ($channel - $rf_width) / 2.0}] MY \
  [expr {$stack_b0 + $ram_width + ($channel - $rf_width) / 2.0}] R0]
for {set index 0} {$index < 4} {incr index} {
  lassign [lrange $slots [expr {2 * ($index / 2)}] [expr {2 * ($index / 2) + 1}]] x orientation
  set row [expr {$y + ($index % 2) * ($rf_height + 2 * $halo_y)}]
  place_macro -macro_name [dict get $regfiles $index] -location [list $x $row] -orientation $orientation
}

# Keep standard cells out of every macro's halo
foreach name [concat [dict values $buffers] [dict values $regfiles]] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
