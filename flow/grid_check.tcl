# every supply shape and pin, the SRAMs' included, must reach the block's pins
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
