# Extraction of a layout that the router left with faults

# The router's extraction keeps no parasitics of a layout with opens or
# shorts between nets (RCX-0577), and the final stage would stop there
# with no netlist, GDS or views. Where it refuses, the layout is
# extracted again with the faults kept, so that the final stage ends and
# the sign-off judges the layout as it is: its routing check lists the
# faults. A layout without faults is extracted once, as before.
if {[info commands ::extract_parasitics_refusing_faults] eq ""} {
  rename ::extract_parasitics ::extract_parasitics_refusing_faults
  proc ::extract_parasitics {args} {
    if {![catch {::extract_parasitics_refusing_faults {*}$args} result options]} {
      return $result
    }
    if {![string match *RCX-0577* $result]} {
      return -options $options $result
    }
    puts "Extraction: the layout has faults between nets ($result); extracted again with them kept, for the sign-off's routing check to list"
    return [::extract_parasitics_refusing_faults -allow_connection_faults {*}$args]
  }
}
