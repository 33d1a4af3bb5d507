name,figure,value
scone_sdm,bench_cells_per_cycle,2
scone_sdm,bench_config_gap_cycles,0
scone_sdm,bench_cycles,10317
scone_sdm,bench_metric_gap_cycles,794
scone_sdm,cell_area_um2,10454.3
scone_sdm,core_area_um2,33561.3
scone_sdm,die_area_um2,34373.7
scone_sdm,excepted_endpoints,354
scone_sdm,exceptions,18
scone_sdm,hold_slack_ns,0.00432
scone_sdm,max_delays_ns,1
scone_sdm,period_ns,1
scone_sdm,power_mw,84.3511
scone_sdm,setup_slack_ns,0.014224
scone_sdm,synth_cells,51079
scone_sdm,timed_endpoints,51397
scone_sdm,wire_length_um,430948
