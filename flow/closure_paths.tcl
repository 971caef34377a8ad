set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}
read_db $::env(STAGE).odb
read_spef $::env(SPEF)

# port delays stand at the clock's mean arrival on the extracted wires, so the parasitics come first
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# path groups of the closure record
set srams [get_cells -hierarchical *u_macro]
set registers [all_registers -cells]
set gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set groups [list \
  "SRAM read data" [list -from $srams -to [get_cells -hierarchical u_event_store.read_data_*_reg]] \
  "element inputs" [list -from [get_ports {in_valid in_sof in_cfg in_data[*]}]] \
  "scan inputs" [list -from [get_ports {scan_in[*]}]] \
  "jet outputs" [list -to [get_ports {out_valid out_last out_data[*]}]] \
  "other outputs" [list -to [get_ports {in_ready scan_out[*]}]] \
  "register to register" [list -from $registers -to $registers] \
  "clock-gate enables" [list -to $gate_enables] \
  "rst_n bound" [list -from [get_ports rst_n]]]

set kind [expr {$corner eq "slow" ? "max" : "min"}]
puts "closure paths: $::env(MODE) mode, $corner corner, [expr {$kind eq "max" ? "setup" : "hold"}]"
foreach {group selection} $groups {
  set paths [find_timing_paths -path_delay $kind {*}$selection -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    puts [format "%-22s no timed path" $group]
    continue
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts [format "%-22s %8.3f  %-48s %s" $group $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
