# setup repair on the legal placement
# The read registers sit in the SRAM channels, far from some of their loads, so their wires are
# buffered here. Hold waits for the clock tree.
# Placement reads those wires short where routing must take them round the SRAM stack, so this repair
# keeps the larger margin of PLACE_SETUP_SLACK_MARGIN.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
unset ::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
