# clock
set period 20.0
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode: every scan flip-flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# shift mode: test_mode holds the synchronizer in reset and hands the internal reset to rst_n
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.3 * $period}]

# scan ports
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# element interface
set element_inputs [get_ports {in_valid in_sof in_cfg in_data[*]}]
set_input_delay {*}$outside -max $budget $element_inputs
set_input_delay {*}$outside -min 0.0 $element_inputs
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# jet interface
set jet_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -max $budget $jet_outputs
set_output_delay {*}$outside -min 0.0 $jet_outputs

# reset
# rst_n is asynchronous and is held high while shifting. With test_mode high it drives the
# internal reset tree directly, so its assertion is bounded to the port budget of this mode.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $budget
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]
