set block [ord::get_db_block]

# scan chains in clock leaf order
# The chains were stitched by place before the tree existed. Each chain keeps its flip-flops but
# visits them leaf by leaf, in the order in which its leaves first appear along it, so that most
# shift paths join two flip-flops of one leaf and need no hold repair.
proc scan_successors {net} {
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
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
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

# buffers left driving nothing once their chain link has moved
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain 0
set moved 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set members {}
  set old_nets {}
  set link [scan_successors [$port getNet]]
  while {[llength $link] == 1 && [lindex $link 0 0] eq "flop"} {
    set iterm [lindex $link 0 1]
    lappend members [$iterm getInst]
    lappend old_nets [$iterm getNet]
    set link [scan_successors [[[$iterm getInst] findITerm Q] getNet]]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $link] != 1 || [lindex $link 0 1] ne $out_port} {
    utl::error FLW 910 "scan order: chain $chain cannot be traced"
  }

  set leaves {}
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set order [concat {*}[dict values $leaves]]

  lappend old_nets [$out_port getNet]
  foreach inst $members {
    [$inst findITerm SCD] disconnect
  }
  $out_port disconnect
  set net [$port getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
  }
  $out_port connect $net
  foreach net [lsort -unique $old_nets] {
    remove_idle_buffers $net
  }

  set changed 0
  foreach before $members after $order {
    incr changed [expr {$before ne $after}]
  }
  puts "scan order: chain $chain has [llength $order] flip-flops on [dict size $leaves] leaves, $changed moved"
  incr chain
}
