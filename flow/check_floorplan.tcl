set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} {
  puts "ok   $text"
}

# flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fault "flow setting $name is missing"
    return ""
  }
  dict get $::settings $name
}

# targets of the specification
set target_utilization 0.52
set target_aspect 1.6
set chains 8
set top_layer Metal5
set channel_least 60.0

foreach {name target} [list SCAN_CHAINS $chains MAX_ROUTING_LAYER $top_layer] {
  if {[setting $name] ne "" && [setting $name] != $target} {
    fault "flow setting $name is [setting $name], not $target"
  }
}
if {[setting SRAM_CHANNEL] ne "" && [setting SRAM_CHANNEL] < $channel_least} {
  fault "flow setting SRAM_CHANNEL is [setting SRAM_CHANNEL], under $channel_least um"
}
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
if {!($halo_x > 0 && $halo_y > 0)} {
  fault "flow setting MACRO_PLACE_HALO gives no halo"
}

set db [ord::get_db]
set tech [$db getTech]
set routing_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
set top_level [lsearch $routing_layers $top_layer]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[lsearch $routing_layers [setting $name]] > $top_level} {
    fault "flow setting $name is above $top_layer"
  }
}

# utilization at the floorplan
proc area_of {block kind} {
  set dbu [$block getDefUnits]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {$kind eq "macro" && ![$master isBlock]} continue
    if {$kind eq "cell" && [$master isBlock]} continue
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $total
}
proc core_area {block} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set used [expr {([area_of $block cell] + [area_of $block macro]) / [core_area $block]}]
if {abs($used - $target_utilization) > 0.02} {
  fault [format "utilization at the floorplan is %.3f, not %.2f" $used $target_utilization]
} else {
  pass [format "utilization at the floorplan %.3f" $used]
}
odb::dbChip_destroy [$db getChip]

# the placed layout
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set used [expr {([area_of $block cell] + [area_of $block macro]) / [core_area $block]}]
pass [format "utilization after placement %.3f" $used]

set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fault [format "outline is %.1f x %.1f um, aspect %.3f, not %.1f" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]
} else {
  pass [format "outline %.1f x %.1f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

# SRAM stack
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_event_store\.u_([ab])([0-3])\.} [$inst getName] -> bank slice]} {
    dict set srams $bank$slice $inst
  }
}
if {[dict size $srams] != 8} {
  fault "found SRAMs [lsort [dict keys $srams]], not a0..a3 and b0..b3"
} else {
  set before $faults
  set stack_bottom [[[dict get $srams a0] getBBox] yMin]
  set stack_left [[[dict get $srams a0] getBBox] xMin]
  set stack_right [[[dict get $srams a0] getBBox] xMax]
  set previous_top ""
  for {set slice 0} {$slice < 4} {incr slice} {
    set a [dict get $srams a$slice]
    set b [dict get $srams b$slice]
    if {[$a getOrient] ne "MX" || [$b getOrient] ne "R0"} {
      fault "pair $slice has a$slice [$a getOrient] and b$slice [$b getOrient], not MX and R0"
    }
    set channel [um [expr {[[$b getBBox] yMin] - [[$a getBBox] yMax]}]]
    if {$channel < $channel_least} {
      fault [format "channel %d is %.2f um, under %.0f um, or its pins do not face it" $slice $channel $channel_least]
    }
    foreach inst [list $a $b] {
      if {[[$inst getBBox] xMin] != $stack_left} {
        fault "[$inst getName] is out of line with the stack"
      }
      set halo [$inst getHalo]
      if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x || [um [$halo yMin]] < $halo_y} {
        fault "[$inst getName] has no halo of $halo_x x $halo_y um"
      }
    }
    if {$previous_top ne ""} {
      set gap_bottom $previous_top
      set gap_top [[$a getBBox] yMin]
      set blocked 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box yMin] <= $gap_bottom && [$box yMax] >= $gap_top
            && [$box xMin] <= $stack_left && [$box xMax] >= $stack_right} {
          set blocked 1
        }
      }
      if {!$blocked} {
        fault "no placement blockage between pairs [expr {$slice - 1}] and $slice"
      }
    }
    set previous_top [[$b getBBox] yMax]
  }
  if {$previous_top != [$core yMax]} {
    fault "the stack does not reach the north edge of the core"
  }
  set west [expr {$stack_left - [$core xMin]}]
  set east [expr {[$core xMax] - $stack_right}]
  if {abs($west - $east) > 2 * $dbu} {
    fault [format "the stack is off centre: %.2f um west, %.2f um east" [um $west] [um $east]]
  }
  if {$faults == $before} {
    pass [format "SRAM stack of four facing pairs, %.1f um tall, centred" [um [expr {[$core yMax] - $stack_bottom}]]]
  }

  # no cell inside a halo
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {key sram} $srams {
      set outer [$sram getBBox]
      set halo [$sram getHalo]
      if {$halo eq "NULL"} continue
      if {[$box xMax] > [$outer xMin] - [$halo xMin] && [$box xMin] < [$outer xMax] + [$halo xMax]
          && [$box yMax] > [$outer yMin] - [$halo yMin] && [$box yMin] < [$outer yMax] + [$halo yMax]} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    fault "$intruders cells lie inside an SRAM halo"
  }
}

# pins
set stack_foot [expr {[info exists stack_bottom] ? $stack_bottom - $halo_y * $dbu : [$die yMax]}]
set west_end [expr {[$die xMin] + [$die dx] / 10}]
set pin_faults 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fault "pin $name is not placed"
    incr pin_faults
    continue
  }
  set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[lsearch $routing_layers $layer] > $top_level} {
    fault "pin $name is on $layer, above $top_layer"
    incr pin_faults
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match in_* $name]} {
    set wanted [expr {[$box xMin] == [$die xMin] && $y < $stack_foot}]
    set side "west edge below the stack"
  } elseif {[string match out_* $name]} {
    set wanted [expr {[$box xMax] == [$die xMax] && $y < $stack_foot}]
    set side "east edge below the stack"
  } elseif {$name eq "clk"} {
    set wanted [expr {[$box yMin] == [$die yMin] && $x < $west_end}]
    set side "south edge at the west end"
  } else {
    set wanted [expr {[$box yMin] == [$die yMin]}]
    set side "south edge"
  }
  if {!$wanted} {
    fault [format "pin %s at (%.2f, %.2f) is not on the %s" $name [um $x] [um $y] $side]
    incr pin_faults
  }
}
if {!$pin_faults} {
  pass "$signal_pins signal pins on their planned edges, all on $top_layer or below"
}

# signal wiring above the top routing layer, read from the DEF's routed nets
set high_layers [lrange $routing_layers [expr {$top_level + 1}] end]
set high_wires 0
set stream [open $::env(DEF)]
set in_nets 0
set counted 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {!$in_nets} continue
  if {[regexp {^\s*-\s} $line]} {
    set counted 0
  }
  if {!$counted && [llength $high_layers] && [regexp "\\m([join $high_layers |])\\M" $line]} {
    incr high_wires
    set counted 1
  }
}
close $stream
if {$high_wires} {
  fault "$high_wires signal nets are routed above $top_layer"
}

# scan chains
# A flip-flop's next link is the scan input or scan output port that its Q reaches through buffers,
# inverter pairs and the delay cells of hold repair, which repair may have added.
proc next_link {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        lappend found [list flop $iterm]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives no chain"
    continue
  }
  set link [next_link [$port getNet]]
  set length 0
  set last ""
  set ends 0
  while {[llength $link] == 1} {
    lassign [lindex $link 0] kind object
    if {$kind eq "port"} {
      set ends [expr {[$object getName] eq "scan_out\[$chain\]"}]
      break
    }
    set inst [$object getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      fault "chain $chain loops back at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set last $inst
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} break
    set link [next_link $q]
  }
  if {[llength $link] > 1} {
    fault "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
  }
  if {!$ends} {
    fault "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *u_reset_sync* [$last getName]]} {
    fault "chain $chain ends on the reset synchronizer"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    incr flops
    if {![string match sg13g2_sdfrbp* $master]} {
      fault "[$inst getName] is a $master, not a scan flip-flop"
    } elseif {[string match *u_reset_sync* [$inst getName]]} {
      if {[dict exists $on_chain [$inst getName]]} {
        fault "synchronizer flip-flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
      }
    } elseif {![dict exists $on_chain [$inst getName]]} {
      fault "[$inst getName] is on no chain"
    }
  }
}
# scan enable tree
set scan_enable [[$block findBTerm scan_en] getNet]
set nets [list $scan_enable]
set reached 0
set crowded 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $on_chain [$inst getName]]} {
      incr reached
    }
  }
  if {$loads > 8} {
    incr crowded
  }
}
if {$reached != [dict size $on_chain]} {
  fault "the scan enable reaches $reached of [dict size $on_chain] chained flip-flops through buffers"
}
if {$crowded} {
  fault "$crowded nets of the scan enable tree have more than 8 loads"
}
if {$reached == [dict size $on_chain] && !$crowded} {
  pass "scan enable buffered to every chained flip-flop, at most 8 loads a net"
}

if {[llength $lengths] == $chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fault "chain lengths $lengths differ by $spread"
  } else {
    pass "$chains chains of $lengths flip-flops, [dict size $on_chain] of $flops flip-flops"
  }
}

if {$faults} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: passed"
