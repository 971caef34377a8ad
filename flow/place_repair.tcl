# setup repair on the legal placement
# The read registers sit in the SRAM channels, far from some of their loads, so their wires are
# buffered here. Hold waits for the clock tree.
# Placement reads those wires short where routing must take them round the SRAM stack, so this repair
# keeps the larger margin of PLACE_SETUP_SLACK_MARGIN.
set_dont_use $::env(DONT_USE_CELLS)

# read bus
# Each read register whose loads lie far from its channel drives them through a buffer of its own,
# placed beside it, so that the long wire and whatever later joins it load a buffer and not the
# register. Scan inputs stay on the register, since the chains are ordered again after the clock
# tree. The buffers are held dont-touch, since repair would otherwise take them out again.
set block [ord::get_db_block]
set far_distance [expr {[ord::microns_to_dbu $::env(READ_BUFFER_DISTANCE)]}]
set read_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_event_store\.read_data_([0-9]+)_reg$} [$inst getName] -> bit]} continue
  lassign [$inst getLocation] x y
  set net [[$inst findITerm Q] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $far_distance} {
      lappend far [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $far]} continue
  set buffer [insert_buffer -buffer_cell $::env(READ_BUFFER_CELL) -load_pins $far \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name read_buffer_${bit}_ -net_name read_far_${bit}_]
  set_dont_touch $buffer
  incr read_buffers
}
puts "read bus: $read_buffers read registers drive their far loads through a buffer"

estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
unset ::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
