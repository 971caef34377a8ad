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
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set original_masters $start_masters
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
# logic. Every net whose pins change loses its wires, so that the router draws it again.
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
  touch $net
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
  join_net $iterm [reference_net $reference]
}

source $::env(ECO_PATCH)

# logic that no longer drives anything
set removed 0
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
    incr removed
  }
}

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

# timing of the patched layout on extracted wires
proc read_extraction {} {
  set nominal $::env(RESULTS_DIR)/6_0_eco_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text line unit name
  foreach {corner scale} $::env(ROUTED_CAPACITANCE) {
    set scaled [file rootname $nominal]_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream [string map [list $line "*C_UNIT [expr {$unit * $scale}] $name"] $text]
    close $stream
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
}
read_extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3

# setup repair where the patch missed, then routing of what repair changed
# Hold is left to the sign-off: hold repair here would also pad endpoints of the base that
# already pass.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    dict unset start_masters $name
  }
  foreach iterm [$inst getITerms] {
    if {![dict exists $start_masters $name] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
}
place_new_cells
check_placement
reroute
read_extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# cells of the base that the patch moved, resized or removed, fillers aside
set moved 0
set resized 0
set changed {}
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {[string match *fill* [dict get $original_masters $name]]} continue
  if {$inst eq "NULL"} {
    lappend changed $name
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
    puts "eco: moved $name from $place"
    lappend changed $name
  }
  if {[dict get $original_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# The sign-off's frozen check takes its exceptions from this list: the new registers, which join
# the base's clock leaves, by their names in the RTL, and the base cells that this script removed or
# moved, by their names in this build, which synthesis and repair number anew in every build. A cell
# resized in place is no change to the check, and an exception that matches no change fails it.
set stream [open $::env(ECO_EXCEPT) w]
puts $stream "# written by flow/eco.tcl"
puts $stream "\[frozen\]"
puts $stream "except = \[[join [lmap name [concat $::env(ECO_NEW_REGISTERS) [lsort -unique $changed]] { format {"%s"} $name }] {, }]\]"
close $stream
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    incr added
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: added $added cells, moved $moved, resized $resized, removed $removed"
