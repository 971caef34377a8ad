set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan enable loads
# Timing-driven placement may already have buffered the scan enable with buffers and inverter
# pairs. Its loads are gathered through them, they go, and the tree is built again below once the
# chains are stitched.
set sinks {}
set repeaters {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend repeaters $inst
      lappend nets [list [output_net $inst] [expr {$inverted ^ [string match *inv* $master]}]]
    } elseif {$inverted} {
      utl::error FLW 903 "[$inst getName] takes the scan enable inverted"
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

# chain members: every scan flip-flop whose scan enable is live, by place
set members {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCE"} {
    lappend members [list {*}[centre $inst] $inst]
  }
}

# Chains are balanced to within one flip-flop and take strips of the core from west to east, as
# their ports do. Each runs north along the west half of its strip and back south along the east half.
set chains $::env(SCAN_CHAINS)
set members [lsort -integer -index 0 $members]
set count [llength $members]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set strip [lsort -integer -index 0 [lrange $members $first [expr {$first + $length - 1}]]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $order {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $q connect $net
    }
  }

  # the last flip-flop drives the scan output in place of its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $tied
  $port connect $net
  puts "scan: chain $chain has $length flip-flops"
}

# scan enable tree
# Sinks are split along the longer side into groups as full as the fanout allows, level by level,
# and every buffer is placed at the centre of its loads. Leaves take 8 flip-flops, the kit's fanout
# limit, and at most 6 in the seed accumulators, so that the saturation ECO's flip-flops can join
# the leaf of a neighbour. The scan enable is constant in functional timing, so repair would take the
# tree apart: it is marked dont-touch.
proc split_sinks {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
         [split_sinks [lrange $sorted $first end] $fanout]
}

set fanout 8
set accumulator_fanout $::env(SCAN_ENABLE_ACCUMULATOR_LOADS)
set accumulator_sinks {}
set other_sinks {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set sink [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  if {[string match g_seed_* [[$iterm getInst] getName]]} {
    lappend accumulator_sinks $sink
  } else {
    lappend other_sinks $sink
  }
}
set sinks [concat $accumulator_sinks $other_sinks]
set tree {}
set level 0
while {[llength $sinks] > $fanout} {
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  if {$level == 0} {
    set groups [concat [split_sinks $accumulator_sinks $accumulator_fanout] [split_sinks $other_sinks $fanout]]
  } else {
    set groups [split_sinks $sinks $fanout]
  }
  set next {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    lappend tree $buffer $net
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
  puts "scan: scan enable level $level has $index buffers"
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $scan_enable
}
foreach object [concat $tree $scan_enable] {
  $object setDoNotTouch 1
}

source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] input_delay.tcl]
