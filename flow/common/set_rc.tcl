# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's
# clock value of 51 ohm/um stands for the thin lower layers and makes the
# tree builder stack buffers.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, which the platform
# leaves at zero, so that the drop analysis can run on the plane's straps
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01

# Estimate from the kit's extraction rules where the level asks for it, so
# that the estimates at placement, after the tree and at global route
# foretell the routed extraction. With the layer values alone the global
# route priced the plane's clock trunks some 60 ps above their extracted
# delay at FF, and hold repair padded the egress outputs against a clock
# that the routed plane does not have.
if {[info exists ::env(ESTIMATE_BY_RULES)] && $::env(ESTIMATE_BY_RULES)} {
  source $::env(ESTIMATE_RULES_TCL)
}
