# Port net names

# A port buffer added after placement moved an output port to a new net and
# left the port's name on the net that now feeds the buffer. The DEF keeps
# that name, so a netlist written from it joins the two nets into a loop
# through the buffer with two drivers on the port. Such a net takes the
# port's name with the suffix _inner.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set namesake [$block findNet [$bterm getName]]
  if {$namesake eq "NULL" || $namesake eq $net} {
    continue
  }
  set new_name "[$bterm getName]_inner"
  regsub -all {[][]} $new_name {_} new_name
  if {[$block findNet $new_name] ne "NULL"} {
    error "Port nets: $new_name exists already"
  }
  $namesake rename $new_name
  incr renamed
}
puts "Port nets: $renamed nets that carried a port's name renamed"
