set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# slow corner views, units from the first
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# cells
# Every register is mapped to a one-drive flip-flop with a reset pin, which the floorplan swaps
# for sg13g2_sdfrbp_1. Scan flip-flops, latches, delay cells and inferred clock gates are kept out,
# and the instantiated sg13g2_slgcp_1 stays usable.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers keep their names, their number and the stored polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
