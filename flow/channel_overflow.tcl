read_db $::env(STAGE).odb
set block [ord::get_db_block]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# regions from the SRAM stack
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_event_store\.u_([ab])([0-3])\.} [$inst getName] -> bank slice]} {
    dict set srams $bank$slice $inst
  }
}
if {[dict size $srams] != 8} {
  puts "FAIL expected SRAMs u_a0..u_a3 and u_b0..u_b3 in u_event_store, found [dict keys $srams]"
  exit 1
}
set core [$block getCoreArea]
set stack_left [um [[[dict get $srams a0] getBBox] xMin]]
set stack_right [um [[[dict get $srams a0] getBBox] xMax]]
set stack_bottom [um [[[dict get $srams a0] getBBox] yMin]]
set regions {}
for {set slice 0} {$slice < 4} {incr slice} {
  dict set regions "channel $slice" [list $stack_left [um [[[dict get $srams a$slice] getBBox] yMax]] \
    $stack_right [um [[[dict get $srams b$slice] getBBox] yMin]]]
}
dict set regions "west strip" [list [um [$core xMin]] $stack_bottom $stack_left [um [$core yMax]]]
dict set regions "east strip" [list $stack_right $stack_bottom [um [$core xMax]] [um [$core yMax]]]
dict set regions "logic region" [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] $stack_bottom]
proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $name
    }
  }
  return "SRAM stack"
}

# congested gcells from the router's last report
# Each entry gives a gcell, its capacity and usage in tracks, and the overflow.
if {![file exists $::env(REPORT)]} {
  puts "FAIL no congestion data in $::env(REPORT): run the global route first"
  exit 1
}
set stream [open $::env(REPORT)]
set text [read $stream]
close $stream
set overflow {}
set gcells {}
foreach name [concat [dict keys $regions] {{SRAM stack}}] {
  dict set overflow $name 0
  dict set gcells $name 0
}
set entries 0
foreach {match capacity usage congestion x1 y1 x2 y2} [regexp -all -inline \
    {capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  set name [region_of $regions [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  dict incr overflow $name $congestion
  dict incr gcells $name
  incr entries
}
if {[regexp -all {violation type} $text] != $entries} {
  puts "FAIL [regexp -all {violation type} $text] entries in $::env(REPORT), $entries of them read"
  exit 1
}

set faults 0
puts [format "%-14s %9s %9s" region overflow gcells]
dict for {name tracks} $overflow {
  set judged [string match channel* $name]
  set verdict [expr {$judged && $tracks > 0 ? "FAIL" : ($judged ? "ok  " : "    ")}]
  puts [format "%s %-14s %9d %9d" $verdict $name $tracks [dict get $gcells $name]]
  if {$judged && $tracks > 0} {
    incr faults
  }
}
if {$faults} {
  puts "channel overflow: $faults channels overflow"
  exit 1
}
puts "channel overflow: no channel overflows"
