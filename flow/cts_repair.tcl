set block [ord::get_db_block]
set dbu [$block getDefUnits]

# nets, cells and sinks of the clock network behind a net, through buffers, inverters and gates
proc clock_network {net} {
  set network [dict create nets {} cells {} sinks {}]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict lappend network nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
        dict lappend network cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict lappend network sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $network
}

proc middle_arrival {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# tap balance
# A tap's tree is one level deep in a channel and up to eight levels deep behind the window unit's
# gate, so the earlier taps get a chain of buffers in front, until the middle of each tap's
# arrivals comes within half a buffer of the latest tap's. Buffers, not delay cells, keep the
# paths alike at every corner. The SRAM taps aim SRAM_CLOCK_ADVANCE ahead of the others: an SRAM
# holds its data input 0.31 ns after its clock at the fast corner, which the data from the input
# registers met only through delay cells, and its read data, the longest path, starts that much
# earlier.
set padding [get_lib_cells sg13g2_buf_2]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_[a-z0-9_]+$} [$inst getName]] && ![string match *_delay* [$inst getName]]} {
    dict set taps [$inst getName] [dict get [clock_network [[$inst findITerm X] getNet]] sinks]
  }
}
estimate_parasitics -placement
set step 0.0
for {set round 0} {$round < 4} {incr round} {
  set middles [dict map {tap pins} $taps { middle_arrival $pins }]
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  set inserted 0
  dict for {tap middle} $middles {
    set short [expr {$latest - $middle - ([string match *_sram $tap] ? $::env(SRAM_CLOCK_ADVANCE) : 0.0)}]
    set count [expr {$step > 0 ? int(round($short / $step)) : ($short > 0.1)}]
    set driver [$block findInst $tap]
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
      [[$driver findITerm A] getNet] setDoNotTouch 0
      $driver setDoNotTouch 0
      insert_buffer -buffer_cell $padding -load_pins [get_pins $tap/A] -location $location \
        -buffer_name ${tap}_delay -net_name ${tap}_delay_net
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
  if {$step == 0.0} {
    set gains {}
    dict for {tap middle} $middles {
      if {$latest - $middle > 0.1} {
        lappend gains [expr {[middle_arrival [dict get $taps $tap]] - $middle}]
      }
    }
    set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
  }
}
dict for {tap pins} $taps {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  puts [format "cts: %-28s %5d sinks, arrivals %.3f to %.3f ns" $tap [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# the whole clock network is held from here on
# Timing repair would otherwise resize and rebuffer the tree, and the accumulators' leaves must
# keep their room.
set network [clock_network [[$block findBTerm clk] getNet]]
foreach object [concat [dict get $network nets] [dict get $network cells]] {
  $object setDoNotTouch 1
}
detailed_placement

source [file join [file dirname [info script]] scan_order.tcl]

# constraints after the tree
# The port budgets count from the registers' mean clock arrival, which the constraints find only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
