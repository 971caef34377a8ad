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

# wires from the nominal extraction rules, at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.$corner.spef
read_spef $out.$corner.spef

# constraints without the port drivers, which the timing model would count into every arc
set text [read [open $::env(SDC)]]
set kept [lmap line [split $text "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} continue
  set line
}]
set file [open $out.$corner.sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $out.$corner.sdc

write_timing_model -library_name neman_pu_$corner $out.$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}
