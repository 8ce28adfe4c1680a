# Drop analysis settings

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Use the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Final ECO
source [file join [file dirname [info script]] .. common final_eco.tcl]
