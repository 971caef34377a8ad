set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc centre {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# SRAM stack and channels
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_event_store\.u_([ab])([0-3])\.} [$inst getName] -> bank slice]} {
    dict set srams $bank$slice $inst
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 911 "expected SRAMs u_a0..u_a3 and u_b0..u_b3 in u_event_store, found [dict keys $srams]"
}
set stack [[dict get $srams a0] getBBox]
set halo_x [expr {double([[[dict get $srams a0] getHalo] xMin]) / $dbu}]
set halo_y [expr {double([[[dict get $srams a0] getHalo] yMin]) / $dbu}]
set stack_left [expr {double([$stack xMin]) / $dbu}]
set stack_right [expr {double([$stack xMax]) / $dbu}]
set stack_bottom [expr {double([$stack yMin]) / $dbu}]
set stack_middle [expr {($stack_left + $stack_right) / 2}]
set channels {}
for {set slice 0} {$slice < 4} {incr slice} {
  set low [expr {double([[[dict get $srams a$slice] getBBox] yMax]) / $dbu}]
  set high [expr {double([[[dict get $srams b$slice] getBBox] yMin]) / $dbu}]
  lappend channels [expr {($low + $high) / 2}]
}
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set south_top [expr {$stack_bottom - $halo_y}]

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0] getBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]

# clock gates at the middle of their registers
# The placer leaves a gate near its enable logic, up to 1 mm from its registers. Moved to their
# centre, each gated tree starts in its middle.
set gated_nets {}
foreach iterm [input_loads $clock_net] {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [mean_point [lmap load [input_loads [$output getNet]] { centre $load }]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend gated_nets [$output getNet]
}
detailed_placement

# taps
# The south region has a tap in each half. Each channel has one at either end, in the strip beside
# its mouth, and registers in a strip join the channel tap nearest to them. The two SRAM clock pins
# of a channel, which stand at the middle of the pin edge, have a tap of their own at the west mouth,
# so that they can be clocked ahead of the registers.
set taps {}
foreach iterm [input_loads $clock_net] {
  lassign [centre $iterm] x y
  set side [expr {$x < $stack_middle ? "west" : "east"}]
  if {$y < $south_top} {
    set tap south_$side
  } else {
    set nearest 0
    for {set slice 1} {$slice < 4} {incr slice} {
      if {abs($y - [lindex $channels $slice]) < abs($y - [lindex $channels $nearest])} {
        set nearest $slice
      }
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set side sram
    }
    set tap channel${nearest}_$side
  }
  dict lappend taps $tap $iterm
}

# trunk
# Buffers stand at most span apart along each leg. The trunk runs north from the pin up the west
# strip and east across the middle of the south region, then north again up the east strip.
set span 400.0
set west_strip [expr {($core_left + $stack_left - $halo_x) / 2}]
set east_strip [expr {($stack_right + $halo_x + $core_right) / 2}]
set south_spine [expr {($core_bottom + $south_top) / 2}]
set channel_spine [expr {([lindex $channels 0] + [lindex $channels 3]) / 2}]
set mouth 10.0

set nodes {}
proc node {name parent x y} {
  upvar nodes nodes
  dict set nodes $name [list $parent $x $y]
}
# straight legs from the parent, along y first, with repeaters where a leg is longer than span
proc leg {name parent x y span} {
  upvar nodes nodes
  lassign [dict get $nodes $parent] grand x0 y0
  set length [expr {abs($y - $y0) + abs($x - $x0)}]
  set count [expr {int(ceil($length / $span)) - 1}]
  set previous $parent
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set rise [expr {min($along, abs($y - $y0))}]
    set ry [expr {$y0 + ($y >= $y0 ? $rise : -$rise)}]
    set run [expr {$along - $rise}]
    set rx [expr {$x0 + ($x >= $x0 ? $run : -$run)}]
    node ${name}_repeater$index $previous $rx $ry
    set previous ${name}_repeater$index
  }
  node $name $previous $x $y
}

node root "" $pin_x [expr {$core_bottom + 5.0}]
leg south_west_spine root $west_strip $south_spine $span
leg south_east_spine south_west_spine $east_strip $south_spine $span
leg west_channels south_west_spine $west_strip $channel_spine $span
leg east_channels south_east_spine $east_strip $channel_spine $span
foreach side {west east} spine {south_west_spine south_east_spine} {
  if {[dict exists $taps south_$side]} {
    lassign [mean_point [lmap iterm [dict get $taps south_$side] { centre $iterm }]] x y
    node tap_south_$side $spine $x $y
  }
}
for {set slice 0} {$slice < 4} {incr slice} {
  set y [lindex $channels $slice]
  if {[dict exists $taps channel${slice}_west]} {
    node tap_channel${slice}_west west_channels [expr {$stack_left - $halo_x - $mouth}] $y
  }
  if {[dict exists $taps channel${slice}_sram]} {
    node tap_channel${slice}_sram west_channels [expr {$stack_left - $halo_x - $mouth}] [expr {$y + $mouth}]
  }
  if {[dict exists $taps channel${slice}_east]} {
    node tap_channel${slice}_east east_channels [expr {$stack_right + $halo_x + $mouth}] $y
  }
}

# trunk buffers and nets
set buffer [$db findMaster sg13g2_buf_16]
set instances {}
foreach {name value} $nodes {
  lassign $value parent x y
  set inst [odb::dbInst_create $block $buffer clock_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict set instances $name $inst
  set net [odb::dbNet_create $block clock_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
}
foreach {name value} $nodes {
  set parent [lindex $value 0]
  set input [[dict get $instances $name] findITerm A]
  if {$parent eq ""} {
    $input connect $clock_net
  } else {
    $input connect [[[dict get $instances $parent] findITerm X] getNet]
  }
}
set tap_nets {}
foreach {tap iterms} $taps {
  set net [[[dict get $instances tap_$tap] findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}
global_connect
detailed_placement

# non-default wires on the trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $clock_net [lmap {name inst} $instances { [$inst findITerm X] getNet }]] {
  if {$net in $tap_nets} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach {name inst} $instances {
  $inst setDoNotTouch 1
}
puts "cts: trunk of [dict size $instances] buffers, [llength $tap_nets] taps, [llength $gated_nets] gated trees"
foreach {tap iterms} $taps {
  puts "cts: tap $tap drives [llength $iterms] sinks"
}

# gated trees first
# The accumulators' leaves take at most 6 registers, so that later flip-flops can join them. Each
# gated tree is then held as built, so that the taps' trees count the delay behind every gate
# instead of taking the gated trees apart again.
set accumulator_nets {}
set other_nets {}
foreach net $gated_nets {
  if {[string match {g_seed*.u_seed_accumulator.*} [[[$net getFirstOutput] getInst] getName]]} {
    lappend accumulator_nets [$net getName]
  } else {
    lappend other_nets [$net getName]
  }
}
# The kit's fanout limit of 8 binds every level of the trees, and the tree builder heeds it at the
# upper levels only when the design carries it.
set_max_fanout 8 [current_design]
set skew_args $::env(CLOCK_TREE_TOOL_ARGS)
clock_tree_synthesis -clk_nets $accumulator_nets -sink_clustering_size $::env(ACCUMULATOR_CLUSTER_SIZE) {*}$skew_args
clock_tree_synthesis -clk_nets $other_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$skew_args

proc hold_tree {net} {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    hold_tree [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  }
}
foreach net $gated_nets {
  hold_tree $net
}

# trees below the taps
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tap_nets { $net getName }] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$skew_args]
