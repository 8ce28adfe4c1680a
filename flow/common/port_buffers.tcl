# Port buffers

# Keep design repair off the HB delay cells, which are free for hold repair
# after the clock tree. Sizing down to the smallest buffer put HB1xp67 on 152
# of the partition's output buffers, and 118 ps on the relay from a column
# hop to a row hop, a path with 220 ps of the cycle. The setting lasts for
# this stage only.
set delay_cells [get_lib_cells */HB*]
if {[llength $delay_cells] == 0} {
  error "Port buffers: no HB delay cells in the libraries"
}
set_dont_use $delay_cells
puts "Port buffers: [llength $delay_cells] delay cells kept out of placement repair"
