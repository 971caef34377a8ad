# libraries of each corner
set corner_libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}]

# wires at maximum RC at slow, nominal at typ and minimum at fast
# The kit's rules hold one nominal model. Sign-off derives its maximum and minimum RC from it as
# 1.12 and 0.88 times the capacitance at the same resistance.
set corner_capacitance [dict create slow 1.12 typ 1 fast 0.88]

# resistance of each cut layer in ohms, as the kit's technology LEF gives it
set cut_resistance [dict create Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2]

proc read_corner {corner} {
  foreach library [dict get $::corner_libraries $corner] {
    read_liberty $::env(PLATFORM_DIR)/lib/$library.lib
  }
}
