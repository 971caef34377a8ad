set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)

# spreads ports evenly from first to last along an edge at x (west, east) or y (south), in order
proc spread {ports layer edge at first last} {
  set step [expr {($last - $first) / max(1, [llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    if {$edge eq "south"} {
      place_pin -pin_name $port -layer $layer -location [list $along $at] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $at $along] -force_to_die_boundary
    }
    incr index
  }
}

proc bus {name} {
  set bits [lmap port [get_ports $name\[*\]] { regsub {.*\[(\d+)\]$} [get_name $port] {\1} }]
  lmap bit [lsort -integer $bits] { format {%s[%d]} $name $bit }
}

# the foot of the SRAM stack, halo included
set stack_bottom [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_bottom [expr {min($stack_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set stack_bottom [expr {$stack_bottom - $halo_y}]

# room kept free at the corners and under the stack
set clear 20.0

# element interface on the west edge below the stack, controls first, then the data in bit order
set element [concat in_valid in_sof in_cfg in_ready [bus in_data]]
spread $element $horizontal west $die_left [expr {$die_bottom + $clear}] [expr {$stack_bottom - $clear}]

# jet interface on the east edge below the stack
set jet [concat out_valid out_last [bus out_data]]
spread $jet $horizontal east $die_right [expr {$die_bottom + $clear}] [expr {$stack_bottom - $clear}]

# clock at the west end of the south edge, then the test controls
spread {clk rst_n test_mode scan_en} $vertical south $die_bottom [expr {$die_left + $clear}] [expr {$die_left + 4 * $clear}]

# scan ports along the south edge, chain k in the k-th eighth from the west
set chains $::env(SCAN_CHAINS)
set start [expr {$die_left + 5 * $clear}]
set span [expr {($die_right - $clear - $start) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$start + ($chain + 0.5) * $span}]
  spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $vertical south $die_bottom \
    [expr {$centre - $clear / 2}] [expr {$centre + $clear / 2}]
}
