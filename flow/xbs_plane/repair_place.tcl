# Setup repair at placement

# Size the repeater chains that design repair left for slew alone, such as
# the pass-through bus's 190 um halves. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Give each partition's scan output a buffer beside its pin, held against
# later repair. The chains run from the pins by the centre to the north
# edge, and design repair put its first buffer far enough away that 16 pins
# drove their wires with 0.45 ns edges at SS.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "xbs_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {scan_out*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set name "scan_pin_buffer_$added"
    set buffer [odb::dbInst_create $block $scan_master $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
  }
}
global_connect
detailed_placement
puts "Scan: $added partition scan outputs given a buffer beside the pin"
