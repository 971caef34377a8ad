# setup repair on the legal placement
# The read registers sit in the SRAM channels, far from some of their loads, so their wires are
# buffered here. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
