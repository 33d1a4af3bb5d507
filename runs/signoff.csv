name,figure,value
scone_sdm,bench_cells_per_cycle,2
scone_sdm,bench_config_gap_cycles,0
scone_sdm,bench_cycles,10317
scone_sdm,bench_metric_gap_cycles,794
scone_sdm,cell_area_um2,10310.2
scone_sdm,core_area_um2,33561.3
scone_sdm,die_area_um2,34373.7
scone_sdm,excepted_endpoints,358
scone_sdm,exceptions,18
scone_sdm,hold_slack_ns,0.00525
scone_sdm,max_delays_ns,1
scone_sdm,period_ns,1
scone_sdm,power_mw,84.27
scone_sdm,setup_slack_ns,0.021356
scone_sdm,synth_cells,51103
scone_sdm,timed_endpoints,51399
scone_sdm,wire_length_um,429757
