# Final ECO on the routed design

source [file join [file dirname [info script]] port_nets.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]
