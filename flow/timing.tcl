set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(STAGE).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
puts [format "%-60s %-60s %8s" startpoint endpoint slack]
set paths [lmap path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}]
foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
  lassign $path slack start end
  puts [format "%-60s %-60s %8.3f" $start $end $slack]
}
