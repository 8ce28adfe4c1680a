# Final netlist on the base layout

# The router rewires the loaded layout until its registers, memories and
# ports get the signals of the given netlist, and keeps every cell that
# still serves. New cells are put near their pins, not legally.
set changed [update_netlist $::env(ECO_NETLIST)]
puts "Netlist ECO: $changed nets with other pins"
