name,figure,value
neman_pu,bench_cycles_per_event,20.991
neman_pu,bench_latency_cycles,52
neman_pu,cell_area_um2,724421
neman_pu,core_area_um2,2.10477e+06
neman_pu,die_area_um2,2.15056e+06
neman_pu,excepted_endpoints,516
neman_pu,exceptions,8
neman_pu,hold_slack_ns,0.077416
neman_pu,max_delays_ns,9.564
neman_pu,period_ns,7.128
neman_pu,power_mw,67.4064
neman_pu,setup_slack_ns,0.18978
neman_pu,synth_cells,37462
neman_pu,timed_endpoints,21974
neman_pu,wire_length_um,2.72885e+06
neman_pu_eco,bench_cycles_per_event,20.991
neman_pu_eco,bench_latency_cycles,52
neman_pu_eco,cell_area_um2,728741
neman_pu_eco,core_area_um2,2.10477e+06
neman_pu_eco,die_area_um2,2.15056e+06
neman_pu_eco,excepted_endpoints,516
neman_pu_eco,exceptions,8
neman_pu_eco,hold_slack_ns,0.077414
neman_pu_eco,max_delays_ns,9.564
neman_pu_eco,period_ns,7.128
neman_pu_eco,power_mw,67.619
neman_pu_eco,setup_slack_ns,0.214872
neman_pu_eco,synth_cells,37802
neman_pu_eco,timed_endpoints,22026
neman_pu_eco,wire_length_um,2.79409e+06
