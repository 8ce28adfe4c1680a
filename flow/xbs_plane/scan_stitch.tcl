# Scan chain stitching

source [file join [file dirname [info script]] .. common scan.tcl]

# Three chains on clk and one on pclk, ordered along 5 um bands; no chain may
# end on the first stage of a synchronizer or a reset synchronizer, which
# would feed the chain's output from an asynchronous input
scan_stitch {clk 16 3 pclk 19 1} "*stage1*" 5.0 BUFx2_ASAP7_75t_R
