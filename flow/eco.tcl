set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach library {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} {
  read_liberty -corner slow $platform/lib/$library.lib
}
foreach library {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C} {
  read_liberty -corner fast $platform/lib/$library.lib
}
read_db $::env(ECO_START).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# base cells that the changes list allows to change, by the kept nets that they drive
set changes_file $::env(ECO_CHANGES)
set allowed [dict create]
set new_registers {}
set stream [open $changes_file]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} {
    utl::error FLW 954 "eco: $changes_file: '$line' is not a kind and a name"
  }
  lassign $line kind name
  switch $kind {
    added {
      lappend new_registers $name
    }
    removed - moved - resized {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 955 "eco: $changes_file: net $name is not in the base"
      }
      set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        [$iterm getInst] getName
      }]
      if {[llength $drivers] != 1} {
        utl::error FLW 956 "eco: $changes_file: net $name has [llength $drivers] drivers in the base"
      }
      dict lappend allowed [lindex $drivers 0] $kind
      puts "eco: may change [lindex $drivers 0], driver of $name ($kind)"
    }
    default {
      utl::error FLW 957 "eco: $changes_file: '$kind' is not added, removed, moved or resized"
    }
  }
}
if {![llength $new_registers]} {
  utl::error FLW 958 "eco: $changes_file names no new registers"
}
remove_fillers

# routing layers and capacity as in the base layout's global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# patch
# The patch file names each new cell with its place and connections, and each pin of the base that
# moves to a new net. A base reference lists a net of the routed layout that carries the same
# logic. A net that loses a pin loses its wires, so that the router draws it again. A base net
# that only gains an input of a new cell keeps its wires and the router adds the branch, since a
# new route of a long net such as the read bus costs far more than the branch.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc reference_net {reference} {
  lassign $reference kind name
  switch $kind {
    base {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 950 "eco: base net $name not found"
      }
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    default {
      utl::error FLW 951 "eco: reference $reference is not supported"
    }
  }
  return $net
}

# the clock network is held against repair, so a new register's leaf is released for the join alone
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc eco_cell {name master x y connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "eco: cell $name of $master cannot be created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin reference} $connections {
    join_net [$inst findITerm $pin] [reference_net $reference]
  }
}

proc eco_connect {name pin reference} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "eco: base cell $name not found"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  set net [reference_net $reference]
  touch $net
  join_net $iterm $net
}

source $::env(ECO_PATCH)

# logic that no longer drives anything
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[regexp {^sg13g2_(sdfrbp|dfrbp|slgcp|tie|antenna|fill|decap)} [$master getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs && !$loads} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
    puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
}

# base cells changed so far against the list
# Each base cell that is removed, moved or resized must be allowed by the list, and at the end each
# change that the list allows must have been made, since the frozen check fails an exception that
# matches no change.
proc base_changes {} {
  set changes [dict create]
  foreach {name place} $::start_places {
    if {[string match *fill* [dict get $::start_masters $name]]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend changes $name removed
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      dict lappend changes $name moved
    }
    if {[dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
      dict lappend changes $name resized
    }
  }
  return $changes
}

proc check_changes {final} {
  set changes [base_changes]
  set faults {}
  dict for {name kinds} $changes {
    foreach kind $kinds {
      if {![dict exists $::allowed $name] || $kind ni [dict get $::allowed $name]} {
        puts "eco: $name ([dict get $::start_masters $name]) $kind, which $::changes_file does not allow"
        lappend faults "$name $kind"
      }
    }
  }
  if {$final} {
    dict for {name kinds} $::allowed {
      foreach kind $kinds {
        if {![dict exists $changes $name] || $kind ni [dict get $changes $name]} {
          puts "eco: $name allowed as $kind by $::changes_file and left as it was"
          lappend faults "$name not $kind"
        }
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 959 "eco: [llength $faults] base cells against $::changes_file: [join [lrange $faults 0 4] {, }]"
  }
  return $changes
}
check_changes 0

# legal places for the new cells alone
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
check_placement

# routing of the changed nets
proc reroute {} {
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set ::touched [dict create]
}
reroute

# timing of the patched layout on extracted wires, as the sign-off extracts them
# The platform's RC script lowers the cut layers' resistance in the technology for its estimates, so the
# LEF's values are put back for each extraction and the estimates' values after it.
source [file dirname [info script]]/corners.tcl
define_process_corner -ext_model_index 0 X
proc read_extraction {} {
  set estimated {}
  dict for {layer resistance} $::cut_resistance {
    set cut [$::tech findLayer $layer]
    lappend estimated $cut [$cut getResistance]
    $cut setResistance $resistance
  }
  set nominal $::env(RESULTS_DIR)/6_0_eco_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {cut resistance} $estimated {
    $cut setResistance $resistance
  }
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  file delete $nominal
  foreach corner {slow fast} {
    set capacitance [dict get $::corner_capacitance $corner]
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $capacitance PF" scaled] != 1} {
      utl::error FLW 960 "eco: no capacitance unit of 1 PF in the extracted SPEF"
    }
    set spef [file rootname $nominal]_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $spef
    file delete $spef
  }
}
read_extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3

# setup repair where the patch missed, then routing of what repair changed
# Every base cell is held, so that repair only buffers nets and sizes the patch's own cells. Repair
# judges the nets that it changes by estimates, so it runs again, up to three rounds, while the
# extraction of the new routes still reads under the margin. Hold is left to the sign-off: hold repair
# here would also pad endpoints of the base that already pass.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
for {set round 1} {$round <= 3 && [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {incr round} {
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
  place_new_cells
  check_placement
  reroute
  read_extraction
  puts "eco: repair round $round, worst slack [format %.3f [sta::worst_slack -max]]"
}
foreach inst $held {
  $inst setDoNotTouch 0
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# base cells against the list, then the frozen check's exceptions
# The exceptions are the new registers by their names in the RTL, and the base cells that the list lets
# the script remove or move, by their names in this build. A cell resized in place is no change to the
# frozen check, and an exception that matches no change fails it.
set changes [check_changes 1]
set counts [dict create removed 0 moved 0 resized 0]
set except $new_registers
dict for {name kinds} $changes {
  foreach kind $kinds {
    dict incr counts $kind
  }
  if {"removed" in $kinds || "moved" in $kinds} {
    lappend except $name
  }
}
set stream [open $::env(ECO_EXCEPT) w]
puts $stream "# written by flow/eco.tcl from $changes_file"
puts $stream "\[frozen\]"
puts $stream "except = \[[join [lmap name $except { format {"%s"} $name }] {, }]\]"
close $stream
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    incr added
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: added $added cells, moved [dict get $counts moved], resized [dict get $counts resized],\
  removed [dict get $counts removed]"
