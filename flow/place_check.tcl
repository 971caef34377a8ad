set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(STAGE).odb

set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

# constraints that match nothing
# Reading the constraints warns once for each name that matches no object, and once for each
# command that is left with an empty list.
with_output_to_variable text {read_sdc $::env(SDC)}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $text]
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $text] {
  puts "     $line"
}
if {$unmatched} {
  fault "reading [file tail $::env(SDC)] warns $unmatched times of names or lists that match nothing"
} else {
  puts "ok   every name in [file tail $::env(SDC)] matches"
}

# unconstrained endpoints
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
if {[string trim $text] ne ""} {
  puts [string trimright $text]
  fault "check_setup finds unconstrained endpoints, unclocked registers or loops"
} else {
  puts "ok   every endpoint is constrained and every register clocked"
}

# macros
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set before $faults
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fault "macro $name at ($x, $y) is off the manufacturing grid of $grid database units"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set against [$other getBBox]
    if {[$box xMin] < [$against xMax] && [$against xMin] < [$box xMax]
        && [$box yMin] < [$against yMax] && [$against yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}
if {$faults == $before} {
  puts "ok   [llength $macros] macros placed inside the core, on the grid, apart"
}

# supply pins
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 20} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open
    }
  }
}
if {$open} {
  fault "$open supply pins are unconnected"
} else {
  puts "ok   every supply pin is connected"
}

if {$faults} {
  puts "place check: $faults faults"
  exit 1
}
puts "place check: passed"
