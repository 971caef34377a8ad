# extracted wires at each corner
# The slow corner reads the extracted capacitance scaled up and the fast corner scaled down, by
# the factors of ROUTED_CAPACITANCE, as sign-off reads them.
proc read_extraction {} {
  set nominal [file join $::env(RESULTS_DIR) 5_2_route_extracted.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  foreach {corner scale} $::env(ROUTED_CAPACITANCE) {
    if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text line unit name]} {
      utl::error FLW 921 "no capacitance unit in $nominal"
    }
    set scaled [file rootname $nominal]_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream [string map [list $line "*C_UNIT [expr {$unit * $scale}] $name"] $text]
    close $stream
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
}

# repair on extracted wires
# The estimates of the earlier repairs miss the coupling along the read bus in the east strip, and
# extraction reads some of its paths 0.4 ns slower, so the routed design is extracted and repaired
# once more. Only the nets of changed cells are routed again.
read_extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -match_cell_footprint -verbose
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

read_extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
