set db [ord::get_db]
set block [ord::get_db_block]

# routing layers
# Clock nets that reach no register or SRAM pin (the trunk and the upper levels of each tree) keep
# to Metal4 and Metal5, the layers of their non-default rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# capacity held back per layer
# Both 256-bit buses run along the strips beside the stack, which still overflowed by a few
# tracks at the placement's hold-back, so routing keeps less back.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# antenna diodes at the SRAMs
# The router judges an SRAM pin by its abstract alone, so each net across the SRAM's edge gets a
# diode of its own: beside each SRAM input that logic drives and beside each gate that an SRAM
# output drives. Nets from tie cells need none, and the clock leaves are short and stay as
# balanced.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master iterm name} {
  set inst [odb::dbInst_create $block $master $name]
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      add_diode $block $diode $iterm sram_antenna_$diodes
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        add_diode $block $diode $load sram_antenna_$diodes
        incr diodes
      }
    }
  }
}
puts "global route: $diodes antenna diodes at the SRAMs"

# a buffer at each output port
# The scan chains were stitched after the ports were buffered, so a chain's last flip-flop can
# drive its scan output together with logic. Such an output gets a buffer of its own at the port.
set buffer [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 || [regexp {^sg13g2_(buf|tie)} [[[$driver getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block $buffer ${name}_buffer]
  set pin [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_buffered]
  $port disconnect
  $port connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  puts "global route: [$port getName] buffered"
}
global_connect
detailed_placement
check_placement
