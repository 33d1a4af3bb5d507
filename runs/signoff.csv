name,figure,value
scone_sdm,bench_cells_per_cycle,2
scone_sdm,bench_config_gap_cycles,0
scone_sdm,bench_cycles,10315
scone_sdm,bench_metric_gap_cycles,792
scone_sdm,cell_area_um2,11080.3
scone_sdm,core_area_um2,33561.3
scone_sdm,die_area_um2,34373.7
scone_sdm,excepted_endpoints,360
scone_sdm,exceptions,18
scone_sdm,hold_slack_ns,0.002207
scone_sdm,max_delays_ns,1
scone_sdm,period_ns,1
scone_sdm,power_mw,84.4491
scone_sdm,setup_slack_ns,-0.023315
scone_sdm,synth_cells,51106
scone_sdm,timed_endpoints,51386
scone_sdm,wire_length_um,449994
