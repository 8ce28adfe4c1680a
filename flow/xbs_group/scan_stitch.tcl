# Scan chain stitching

source [file join [file dirname [info script]] .. common scan.tcl]

# Four chains on clk, ordered along 5 um bands
scan_stitch {clk 0 4} "" 5.0 BUFx2_ASAP7_75t_R
