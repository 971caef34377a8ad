# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# Metal1 rails join the vertical TopMetal1 straps, which are the block's supply pins. The
# horizontal Metal5 straps run parallel to the rails and join them only through TopMetal1, so they
# lie midway between two rails and leave room for the rails' via stacks.
set block [ord::get_db_block]
set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDefUnits]}]
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal5 -width 2.0 -pitch [expr {16 * $row}] -offset [expr {4.5 * $row}]
add_pdn_stripe -grid block -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so horizontal Metal5 straps
# cross each macro and take them up to TopMetal1.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
