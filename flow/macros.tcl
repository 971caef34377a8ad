set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(SRAM_CHANNEL)

# the eight SRAMs of the event store, by bank and slice
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_event_store\.u_([ab])([0-3])\.} [$inst getName] -> bank slice]} {
    dict set srams $bank$slice $inst
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 901 "expected SRAMs u_a0..u_a3 and u_b0..u_b3 in u_event_store, found [dict keys $srams]"
}
set master [[dict get $srams a0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# stack geometry
# The stack is centred left to right and stands against the north edge. Pair k holds ak mirrored
# (pins up) under bk (pins down), with channel k between them, and pair 3 is the northmost.
# Pairs meet back to back across a gap of at least two halos.
set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set stack_left [expr {$core_left + round(($core_right - $core_left - $width) / 2 / $site) * $site}]
if {$stack_left - $core_left < 2 * $halo_x} {
  utl::error FLW 902 "the core is [expr {$core_right - $core_left}] um wide, too narrow for the $width um SRAM stack"
}

# row phase
# Every macro takes the row phase of the northmost, so that each halo edge lies inside a row. A
# rail of the rows kept beside a macro that ran along its halo edge would get no via to the straps.
set phase [expr {fmod($core_top - $height - $core_bottom, $row)}]
set clearance [expr {min(fmod($phase - $halo_y + 2 * $row, $row), $row - fmod($phase + $height + $halo_y, $row))}]
if {$clearance < 1.0} {
  utl::error FLW 903 "the SRAM halo edges come within $clearance um of a rail"
}
proc below {limit bottom phase row} {
  expr {$bottom + $phase + floor(($limit - $bottom - $phase) / $row + 1e-6) * $row}
}

set top $core_top
for {set slice 3} {$slice >= 0} {incr slice -1} {
  set upper [below [expr {$top - $height}] $core_bottom $phase $row]
  set lower [below [expr {$upper - $channel - $height}] $core_bottom $phase $row]
  place_macro -macro_name [[dict get $srams b$slice] getName] -location [list $stack_left $upper] -orientation R0
  place_macro -macro_name [[dict get $srams a$slice] getName] -location [list $stack_left $lower] -orientation MX
  set top [expr {$lower - 2 * $halo_y}]
}

# halos, and a hard blockage between pairs
dict for {key inst} $srams {
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
for {set slice 0} {$slice < 3} {incr slice} {
  set below [[dict get $srams b$slice] getBBox]
  set above [[dict get $srams a[expr {$slice + 1}]] getBBox]
  odb::dbBlockage_create $block [expr {[$below xMin] - round($halo_x * $dbu)}] [$below yMax] \
    [expr {[$below xMax] + round($halo_x * $dbu)}] [$above yMin]
}

set bottom [[dict get $srams a0] getBBox]
set channel [expr {double([[[dict get $srams b0] getBBox] yMin] - [$bottom yMax]) / $dbu}]
puts [format "macros: stack %.2f to %.2f um across, %.2f to %.2f um up, channels %.2f um, rails %.2f um clear" \
  [expr {double([$bottom xMin]) / $dbu}] [expr {double([$bottom xMax]) / $dbu}] \
  [expr {double([$bottom yMin]) / $dbu}] $core_top $channel $clearance]
