set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# measured area
# The floorplan step drops the synthesis buffers and gives every tied pin a tie cell of its own,
# and every flip-flop is counted at the size of the scan flip-flop that replaces it after the floorplan.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set ties [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} continue
  if {[$master getName] in $ties} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set scan_area [master_area [$db findMaster sg13g2_sdfrbp_1]]
set flops [lmap cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock]} continue
  set inst
}]
set upsize 0.0
foreach flop $flops {
  set upsize [expr {$upsize + $scan_area - [master_area [$flop getMaster]]}]
}
set cell_area [expr {$cell_area + $upsize}]

# core and die
# No supply ring is used, since the TopMetal1 straps are the block's supply pins, so the margin
# only keeps the pins' escape wiring clear of the rows: two rows, and an equal width on the sides.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_y [expr {2 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]

# The outline was set at RTL freeze from the frozen netlist's area at the starting utilization and
# aspect ratio, and it stays as it was since, whatever the area of a later netlist.
lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2 (scan upsize %.0f, %d flip-flops), macros %.0f um2 (%d)" \
  $cell_area $upsize [llength $flops] $macro_area $macro_count]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, utilization %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
