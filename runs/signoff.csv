name,figure,value
pce_port,bench_cycles,18265
pce_port,bench_load_from_ns,31425
pce_port,bench_load_to_ns,80925
pce_port,bench_lost_frames,0
pce_port,bench_merge_load_pct,66.9
pce_port,cell_area_um2,417239
pce_port,core_area_um2,916809
pce_port,die_area_um2,944831
pce_port,excepted_endpoints,0
pce_port,exceptions,2
pce_port,hold_slack_ns,0.045284
pce_port,period_ns,7.5
pce_port,power_mw,28.8666
pce_port,setup_slack_ns,-0.806588
pce_port,synth_cells,17333
pce_port,timed_endpoints,18462
pce_port,wire_length_um,1.43812e+06
