source [file dirname [info script]]/corners.tcl
set corner $::env(CORNER)
read_corner $corner
read_db $::env(STAGE).odb

# the sign-off's extraction of the corner: maximum RC with the kit's via resistance at slow, minimum
# RC at fast, written by extract.tcl from the final DEF
read_spef $::env(SPEF)

# The constraints are read first without their port drivers, as the timing views are written, and the
# drivers are set once the arrivals from an undriven clk pin are taken.
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set port_drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
if {![llength $port_drivers]} {
  puts "FAIL $::env(SDC) sets no port driver"
  exit 1
}
set undriven [file rootname $::env(STAGE)]_clock_$corner.sdc
set file [open $undriven w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# every driver of the clock network carries extracted parasitics, or nothing is judged
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  puts "FAIL the parasitic annotation report has no count of unannotated drivers"
  exit 1
}
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found } $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
if {[dict size $unannotated] != $unannotated_count} {
  puts "FAIL the parasitic annotation report lists [dict size $unannotated] of $unannotated_count unannotated drivers"
  exit 1
}
set drivers [list clk]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend drivers [$inst getName]/[[$output getMTerm] getName]
      }
    }
  }
}
set unannotated_clock_drivers [lmap driver $drivers { expr {[dict exists $unannotated $driver] ? $driver : [continue]} }]
set parasitics [format "extracted, %s RC (capacitance %s times nominal), kit via resistance, %d clock drivers" \
  [dict get {slow maximum typ nominal fast minimum} $corner] [dict get $corner_capacitance $corner] [llength $drivers]]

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

# late arrival of the rising edge at each sink, derates included, sorted
proc arrivals {sinks} {
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      incr ::unclocked
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

# from an undriven clk pin, as the timing views' clock latency counts, then with the constraints' driver
set unclocked 0
set undriven_arrivals [arrivals $sinks]
foreach line $port_drivers {
  eval $line
}
set unclocked 0
set arrivals [arrivals $sinks]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set srams [llength [lsearch -all [lmap pair $arrivals { lindex $pair 1 }] */A_CLK]]
set driver [lindex [regexp -inline -- {-lib_cell\s+(\S+)} [lindex $port_drivers 0]] 1]

puts [format "clock report %s: %d sinks, %d of them SRAM clock pins, parasitics %s" $corner [llength $arrivals] $srams $parasitics]
puts [format "  earliest arrival %.3f ns at %s" $earliest $earliest_pin]
puts [format "  latest arrival   %.3f ns at %s" $latest $latest_pin]
foreach pair $arrivals {
  if {[string match */A_CLK [lindex $pair 1]]} {
    puts [format "  SRAM clock pin   %.3f ns at %s" {*}$pair]
  }
}
puts [format "  clk driven by %s; from an undriven clk pin, as the timing views count: earliest %.3f ns, latest %.3f ns" \
  $driver [lindex $undriven_arrivals 0 0] [lindex $undriven_arrivals end 0]]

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
if {[llength $unannotated_clock_drivers]} {
  puts "FAIL [llength $unannotated_clock_drivers] clock drivers have no extracted parasitics: [lrange $unannotated_clock_drivers 0 9]"
  incr faults
}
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
