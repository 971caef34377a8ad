set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(OUT)

# one corner a session, so that each view keeps its own delays
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}
read_db $::env(STAGE).odb

# wires at maximum RC at slow, nominal at typ and minimum at fast
# The kit's rules hold one nominal model (index 0). Sign-off derives its maximum and minimum RC
# from it as 1.12 and 0.88 times the capacitance at the same resistance, so the SPEF's
# capacitance unit is rewritten to carry that factor.
set capacitance [dict get {slow 1.12 typ 1 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.$corner.spef
set file [open $out.$corner.spef]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" text] != 1} {
  error "no capacitance unit of 1 PF in $out.$corner.spef"
}
set file [open $out.$corner.spef w]
puts -nonewline $file $text
close $file
read_spef $out.$corner.spef

# hand-off constraints without the port drivers, which the timing model would count into every arc
set file [open $::env(SDC)]
set kept [lmap line [split [read $file] "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} continue
  set line
}]
close $file
set file [open $out.$corner.model.sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $out.$corner.model.sdc
file delete $out.$corner.model.sdc

# an ideal clock would leave the tree out of every arc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { error "[get_property $clock name] is not propagated in $::env(SDC)" }
}

write_timing_model -library_name neman_pu_$corner $out.$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}
