source [file dirname [info script]]/corners.tcl
set corner $::env(CORNER)

read_corner $corner
read_db $::env(STAGE).odb
read_spef $::env(SPEF)

# The constraints place port delays at the clock's mean arrival, which sign-off finds on the
# extracted wires, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# setup and hold at this corner, each with its ten worst endpoints
foreach check {setup hold} kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set timed {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    lappend timed [list $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  if {![llength $timed]} {
    error "no timed $check path"
  }
  set timed [lsort -real -index 0 $timed]
  puts "fill timing: $::env(MODE) $corner $check"
  puts [format "worst %.6f" [lindex $timed 0 0]]
  foreach path [lrange $timed 0 9] {
    puts [format "path %.6f %s %s" {*}$path]
  }
  puts "fill timing: end"
}
