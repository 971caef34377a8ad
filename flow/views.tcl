source [file dirname [info script]]/corners.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

# one corner a session, so that each view keeps its own delays
read_corner $corner
read_db $::env(STAGE).odb
read_spef $::env(SPEF)

# hand-off constraints without the port drivers, which the timing model would count into every arc
set file [open $::env(SDC)]
set kept [lmap line [split [read $file] "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} continue
  set line
}]
close $file
set file [open $out.$mode.$corner.model.sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $out.$mode.$corner.model.sdc
file delete $out.$mode.$corner.model.sdc

# an ideal clock would leave the tree out of every arc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { error "[get_property $clock name] is not propagated in $::env(SDC)" }
}

write_timing_model -library_name neman_pu_${mode}_$corner $out.$mode.$corner.lib

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
