source [file dirname [info script]]/corners.tcl

foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef} {
  read_lef $::env(PLATFORM_DIR)/lef/$lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# fill as boxes of the ground net
# Each fill shape becomes a box of VSS, so the extraction treats fill as grounded, which bounds
# floating fill from above. The database is never written back.
set layers $::env(FILL_LAYERS)
if {$::env(FILL) ne ""} {
  set file [open $::env(FILL)]
  if {[gets $file header] < 0 || ![regexp {^fill \S+ units (\d+)$} $header -> units]} {
    error "$::env(FILL): no header line"
  }
  if {$units != [$block getDbUnitsPerMicron]} {
    error "$::env(FILL): $units units per micron, the layout has [$block getDbUnitsPerMicron]"
  }
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set known {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set read 0
  set added 0
  set total ""
  while {[gets $file line] >= 0} {
    if {[regexp {^end (\d+)$} $line -> total]} break
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]
        || $name ni $known || $x2 <= $x1 || $y2 <= $y1} {
      error "$::env(FILL): cannot read line '$line'"
    }
    incr read
    if {$name ni $layers} continue
    odb::dbSBox_create $wire [$tech findLayer $name] $x1 $y1 $x2 $y2 STRIPE
    incr added
  }
  close $file
  if {$total eq "" || $total != $read} {
    error "$::env(FILL): $read boxes read, the last line gives '$total'"
  }
  puts "extract: $added of $read fill boxes on [join $layers ,] as VSS"
}

# one nominal extraction, written once per corner with that corner's capacitance unit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF).raw
set file [open $::env(SPEF).raw]
set text [read $file]
close $file
file delete $::env(SPEF).raw
foreach corner $::env(CORNERS) {
  set capacitance [dict get $corner_capacitance $corner]
  set scaled $text
  if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $capacitance PF" scaled] != 1} {
    error "no capacitance unit of 1 PF in the extracted SPEF"
  }
  set file [open $::env(SPEF).$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extract: $corner, capacitance unit $capacitance PF"
}
