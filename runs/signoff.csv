name,figure,value
pce_port,bench_cycles,18281
pce_port,bench_load_from_ns,31305
pce_port,bench_load_to_ns,80805
pce_port,bench_lost_frames,0
pce_port,bench_merge_load_pct,67
pce_port,cell_area_um2,417829
pce_port,core_area_um2,918741
pce_port,die_area_um2,946288
pce_port,excepted_endpoints,0
pce_port,exceptions,4
pce_port,hold_slack_ns,0.067782
pce_port,period_ns,7.5
pce_port,power_mw,28.9482
pce_port,setup_slack_ns,0.355894
pce_port,synth_cells,17408
pce_port,timed_endpoints,18458
pce_port,wire_length_um,1.46508e+06
pce_port_eco,bench_cycles,18227
pce_port_eco,bench_load_from_ns,31462.5
pce_port_eco,bench_load_to_ns,80962.5
pce_port_eco,bench_lost_frames,0
pce_port_eco,bench_merge_load_pct,66.9
pce_port_eco,bench_stall_drain_load_pct,81.44
pce_port_eco,bench_stall_recovery_cycles,28500
pce_port_eco,cell_area_um2,434429
pce_port_eco,core_area_um2,918741
pce_port_eco,die_area_um2,946288
pce_port_eco,excepted_endpoints,0
pce_port_eco,exceptions,4
pce_port_eco,hold_slack_ns,0.034059
pce_port_eco,period_ns,7.5
pce_port_eco,power_mw,13.8505
pce_port_eco,setup_slack_ns,0.323205
pce_port_eco,synth_cells,14697
pce_port_eco,timed_endpoints,19470
pce_port_eco,wire_length_um,1.58323e+06
pce_top,bench_cycles,18281
pce_top,bench_load_from_ns,31305
pce_top,bench_load_to_ns,80805
pce_top,bench_lost_frames,0
pce_top,bench_merge_load_pct,67
pce_top,cell_area_um2,548105
pce_top,core_area_um2,5.80528e+06
pce_top,die_area_um2,5.95495e+06
pce_top,excepted_endpoints,2988
pce_top,exceptions,10
pce_top,hold_slack_ns,0.02783
pce_top,max_delays_ns,47.5
pce_top,period_ns,7.5
pce_top,power_mw,169.201
pce_top,setup_slack_ns,0.025653
pce_top,synth_cells,15571
pce_top,timed_endpoints,24170
pce_top,wire_length_um,3.68252e+06
pce_top_eco,bench_cycles,18206
pce_top_eco,bench_load_from_ns,31305
pce_top_eco,bench_load_to_ns,80805
pce_top_eco,bench_lost_frames,0
pce_top_eco,bench_merge_load_pct,66.9
pce_top_eco,cell_area_um2,553962
pce_top_eco,core_area_um2,5.80528e+06
pce_top_eco,die_area_um2,5.95495e+06
pce_top_eco,excepted_endpoints,2990
pce_top_eco,exceptions,10
pce_top_eco,hold_slack_ns,0.015157
pce_top_eco,max_delays_ns,47.5
pce_top_eco,period_ns,7.5
pce_top_eco,power_mw,90.1861
pce_top_eco,setup_slack_ns,0.045673
pce_top_eco,synth_cells,14315
pce_top_eco,timed_endpoints,24298
pce_top_eco,wire_length_um,3.73887e+06
