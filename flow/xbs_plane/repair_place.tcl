# Setup repair at placement

# Size the repeater chains that design repair left for slew alone, such as
# the pass-through bus's 190 um halves. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
