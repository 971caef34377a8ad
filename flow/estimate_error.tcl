set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}
read_db $::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the repairs' estimate from the placement, or the sign-off's extraction at this corner
if {$::env(SPEF) eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source estimated
} else {
  read_spef $::env(SPEF)
  set source extracted
}

# endpoints
# Hold is read at the SRAM inputs at the fast corner, setup on the read bus at the slow corner:
# the SRAM outputs into the read registers and the read registers into the band-sum registers.
# Every other register input is read too, for comparison.
set block [ord::get_db_block]
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set read_bus [get_pins -hierarchical {u_event_store.read_data_*_reg/D u_event_store.band_sum_*_reg/D}]
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_register_clock == 1"]
set registers [get_pins -of_objects [all_registers -cells] -filter "direction == input && is_register_clock == 0"]

set stream [open $::env(OUT) w]
foreach {group pins} [list sram_input $sram_inputs sram_clock $sram_clocks read_bus $read_bus register $registers] {
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $stream "$group [get_full_name $pin] $setup $hold $early $late"
  }
}
close $stream
puts "estimate error: $source slacks of [llength $sram_inputs] SRAM inputs, [llength $read_bus] read-bus\
  endpoints and [llength $registers] register inputs at the $corner corner"
