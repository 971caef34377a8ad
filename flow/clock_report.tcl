set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}
read_db $::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# routed wires are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(STAGE)]_clock_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]
set accumulator_leaf_limit [expr {[info exists ::env(ACCUMULATOR_LEAF_LIMIT)] ? $::env(ACCUMULATOR_LEAF_LIMIT) : 6}]

# sinks: register clock pins and the SRAM clock pins
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
      if {$pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
}

# late arrival of the rising edge at each sink, derates included
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set srams [llength [lsearch -all [lmap pair $arrivals { lindex $pair 1 }] */A_CLK]]

puts [format "clock report %s: %d sinks, %d of them SRAM clock pins, parasitics %s" $corner [llength $arrivals] $srams $parasitics]
puts [format "  earliest arrival %.3f ns at %s" $earliest $earliest_pin]
puts [format "  latest arrival   %.3f ns at %s" $latest $latest_pin]
foreach pair $arrivals {
  if {[string match */A_CLK [lindex $pair 1]]} {
    puts [format "  SRAM clock pin   %.3f ns at %s" {*}$pair]
  }
}

# fanout of every clock net, antenna diodes aside, and of the accumulators' leaves
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}
set largest_fanout 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set largest_fanout [expr {max($largest_fanout, [loads $net])}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set largest_accumulator_leaf 0
foreach pin [all_registers -clock_pins] {
  if {![string match {g_seed*.u_seed_accumulator.*} [get_full_name $pin]]} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set largest_accumulator_leaf [expr {max($largest_accumulator_leaf, [loads [[$inst findITerm CLK] getNet]])}]
}

set faults 0
proc judge {name value limit unit} {
  set verdict [expr {$value > $limit ? "FAIL" : "ok  "}]
  puts [format "%s %-30s %8.3f %s, limit %s %s" $verdict $name $value $unit $limit $unit]
  if {$value > $limit} {
    incr ::faults
  }
}
judge "insertion delay" $latest $insertion_limit ns
judge "skew" $skew $skew_limit ns
judge "largest clock fanout" $largest_fanout $fanout_limit loads
judge "largest accumulator leaf" $largest_accumulator_leaf $accumulator_leaf_limit sinks
if {$unclocked} {
  puts "FAIL $unclocked sinks have no clock arrival"
  incr faults
}
if {!$srams} {
  puts "FAIL no SRAM clock pin was measured"
  incr faults
}

if {$faults} {
  puts "clock report $corner: $faults faults"
  exit 1
}
puts "clock report $corner: passed"
