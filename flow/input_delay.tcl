set block [ord::get_db_block]
set db [ord::get_db]

# element inputs
# The inputs' minimum delay is 0 ns from the registers' mean clock arrival, and the input registers
# sit at the end of the tree, so each input needs about 0.1 ns of delay at the fast corner to meet
# hold. The port buffer of each element input becomes a delay cell that gives it, in place of a
# buffer with hold repair's delay cells behind it. Repair would take them for buffers again, so they are
# dont-touch.
set delay_cell [$db findMaster $::env(INPUT_DELAY_CELL)]
set swapped 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![regexp {^in_(data\[\d+\]|valid|sof|cfg)$} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_cell
      $inst setDoNotTouch 1
      incr swapped
    }
  }
}
puts "input delay: $swapped port buffers made [$delay_cell getName]"
