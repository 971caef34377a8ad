# reset tree
# The synchronized reset reaches few flip-flops spread over the whole core. Left to repair, it
# becomes a chain of small slew buffers some 25 deep, so it is built here as a tree like the scan
# enable's: leaves of at most 8 loads at the centre of their loads, level by level, up to one root
# buffer at the centre of them all. The synchronizer stands at the reset port in the southwest
# corner, and repair then buffers the one trunk from there to the root.
set reset_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict incr reset_nets [$net getName]
}
set reset_net ""
set reset_flops 0
dict for {name count} $reset_nets {
  if {$count > $reset_flops} {
    set reset_net [$block findNet $name]
    set reset_flops $count
  }
}
if {$reset_flops < 100} {
  utl::error FLW 905 "reset: no net drives the resets of 100 flip-flops or more"
}

# loads, gathered through the buffers that timing-driven placement added
set sinks {}
set repeaters {}
set nets [list $reset_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend repeaters $inst
      lappend nets [output_net $inst]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach repeater $repeaters {
  set output [output_net $repeater]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}

set sinks [lmap iterm $sinks {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}]
set level 0
while {[llength $sinks] > 1} {
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  set next {}
  set index 0
  foreach group [split_sinks $sinks $fanout] {
    set buffer [odb::dbInst_create $block $master "reset_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "reset_${level}_$index"]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 2] connect $net
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "reset: level $level has $index buffers"
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $reset_net
}
puts "reset: [$reset_net getName] reaches $reset_flops flip-flop resets, [llength $repeaters] buffers replaced"
