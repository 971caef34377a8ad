# clock
set period 7.128
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# functional mode: scan shift is off and the reset synchronizer is in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: test_mode is tied low, so the internal reset comes from the synchronizer
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# element interface
set element_inputs [get_ports {in_valid in_sof in_cfg in_data[*]}]
set_input_delay {*}$outside -max 3.6 $element_inputs
set_input_delay {*}$outside -min 0.0 $element_inputs
set_output_delay {*}$outside -max 3.6 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# jet interface
set jet_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -max 2.85 $jet_outputs
set_output_delay {*}$outside -min 0.0 $jet_outputs

# scan ports
set scan_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and only reaches the synchronizer flip-flops here. Its assertion is
# bounded to half a period, and its release is timed where the synchronizer output meets the clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$period / 2}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]
