name,figure,value
neman_pu,bench_cycles_per_event,20.991
neman_pu,bench_latency_cycles,52
neman_pu,cell_area_um2,750989
neman_pu,core_area_um2,2.10477e+06
neman_pu,die_area_um2,2.15056e+06
neman_pu,excepted_endpoints,480
neman_pu,exceptions,8
neman_pu,hold_slack_ns,0.097138
neman_pu,max_delays_ns,9.564
neman_pu,period_ns,7.128
neman_pu,power_mw,81.1507
neman_pu,setup_slack_ns,0.264548
neman_pu,synth_cells,37429
neman_pu,timed_endpoints,21844
neman_pu,wire_length_um,2.63211e+06
