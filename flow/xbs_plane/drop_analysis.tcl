# Drop analysis settings

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Use the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A layout that the router left with faults between nets is extracted
# with the faults kept, so that the final stage ends and the sign-off's
# routing check lists them
source $::env(EXTRACTION_FAULTS_TCL)

# Final ECO
source [file join [file dirname [info script]] .. common final_eco.tcl]
