set block [ord::get_db_block]

# Each tie cell of the floorplan serves one pin. After global placement the pins of each kind are
# grouped by place, at most 8 to a group (the kit's fanout limit) and within 150 um, and one tie cell
# serves each group from its centre. Repair would split the groups again, so they are dont-touch.
set tie_fanout 8
set tie_span 150000

proc tie_groups {loads fanout span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $fanout && $wide + $tall <= $span} {
    return [list $loads]
  }
  set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set first [expr {min($count - 1, max(1, round(double($count) * ($groups / 2) / $groups)))}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $loads]
  concat [tie_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
         [tie_groups [lrange $sorted $first end] $fanout $span]
}

foreach master_name {sg13g2_tielo sg13g2_tiehi} {
  set loads {}
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr before
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] found x y
        if {!$found} {
          set box [[$load getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $x $y $load $inst]
      }
    }
  }
  if {![llength $loads]} continue

  set after 0
  foreach group [tie_groups $loads $tie_fanout $tie_span] {
    set keep [lindex $group 0 3]
    set keep_net [[$keep findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm inst
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      if {$inst eq $keep} continue
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $keep_net
      if {[llength [$old_net getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
      }
    }
    set count [llength $group]
    $keep setLocation [expr {$x / $count}] [expr {$y / $count}]
    $keep setPlacementStatus PLACED
    $keep setDoNotTouch 1
    $keep_net setDoNotTouch 1
    incr after
  }
  puts "ties: $master_name from $before cells to $after"
}
