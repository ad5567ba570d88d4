name,figure,value
pce_port,bench_cycles,18265
pce_port,bench_load_from_ns,31425
pce_port,bench_load_to_ns,80925
pce_port,bench_lost_frames,0
pce_port,bench_merge_load_pct,66.9
pce_port,cell_area_um2,4.1765e+05
pce_port,core_area_um2,9.1874e+05
pce_port,die_area_um2,9.4629e+05
pce_port,excepted_endpoints,0
pce_port,exceptions,4
pce_port,hold_slack_ns,0.067767
pce_port,period_ns,7.5
pce_port,power_mw,28.942
pce_port,setup_slack_ns,0.39784
pce_port,synth_cells,17408
pce_port,timed_endpoints,18458
pce_port,wire_length_um,1.4659e+06
