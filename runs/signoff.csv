name,figure,value
cluster,bench_fold_cycles,64
cluster,bench_keys_per_block,7
cluster,bench_macs_per_cycle,112
cluster,cell_area_um2,2812.25
cluster,core_area_um2,68137
cluster,die_area_um2,69374.7
cluster,excepted_endpoints,1978
cluster,exceptions,15
cluster,hold_slack_ns,0.007164
cluster,mac_rate_margin,0
cluster,max_delays_ns,12.8888
cluster,period_ns,0.8888
cluster,power_mw,122.574
cluster,setup_slack_ns,0.036394
cluster,synth_cells,12796
cluster,timed_endpoints,21288
cluster,wire_length_um,158274
cluster_1200,bench_fold_cycles,64
cluster_1200,bench_keys_per_block,7
cluster_1200,bench_macs_per_cycle,112
cluster_1200,cell_area_um2,2964.2
cluster_1200,core_area_um2,68137
cluster_1200,die_area_um2,69374.7
cluster_1200,excepted_endpoints,1978
cluster_1200,exceptions,15
cluster_1200,hold_slack_ns,0.007438
cluster_1200,mac_rate_margin,0
cluster_1200,max_delays_ns,12.8333
cluster_1200,period_ns,0.8333
cluster_1200,power_mw,122.934
cluster_1200,setup_slack_ns,0.036425
cluster_1200,synth_cells,13473
cluster_1200,timed_endpoints,22160
cluster_1200,wire_length_um,158496
cluster_eco1,bench_fold_cycles,64
cluster_eco1,bench_keys_per_block,7
cluster_eco1,bench_macs_per_cycle,112
cluster_eco1,cell_area_um2,2928.35
cluster_eco1,core_area_um2,68137
cluster_eco1,die_area_um2,69374.7
cluster_eco1,excepted_endpoints,1978
cluster_eco1,exceptions,15
cluster_eco1,hold_slack_ns,0.00725
cluster_eco1,mac_rate_margin,0
cluster_eco1,max_delays_ns,12.8888
cluster_eco1,period_ns,0.8888
cluster_eco1,power_mw,122.955
cluster_eco1,setup_slack_ns,0.023072
cluster_eco1,synth_cells,13395
cluster_eco1,timed_endpoints,22160
cluster_eco1,wire_length_um,170768
cluster_metal_1125,bench_fold_cycles,64
cluster_metal_1125,bench_keys_per_block,7
cluster_metal_1125,bench_macs_per_cycle,112
cluster_metal_1125,cell_area_um2,3056.19
cluster_metal_1125,core_area_um2,68137
cluster_metal_1125,die_area_um2,69374.7
cluster_metal_1125,excepted_endpoints,1978
cluster_metal_1125,exceptions,15
cluster_metal_1125,hold_slack_ns,0.008632
cluster_metal_1125,mac_rate_margin,0
cluster_metal_1125,max_delays_ns,12.8888
cluster_metal_1125,period_ns,0.8888
cluster_metal_1125,power_mw,116.439
cluster_metal_1125,setup_slack_ns,0.080632
cluster_metal_1125,synth_cells,13555
cluster_metal_1125,timed_endpoints,22260
cluster_metal_1125,wire_length_um,161670
cluster_metal_1200,bench_fold_cycles,64
cluster_metal_1200,bench_keys_per_block,7
cluster_metal_1200,bench_macs_per_cycle,112
cluster_metal_1200,cell_area_um2,3056.19
cluster_metal_1200,core_area_um2,68137
cluster_metal_1200,die_area_um2,69374.7
cluster_metal_1200,excepted_endpoints,1978
cluster_metal_1200,exceptions,15
cluster_metal_1200,hold_slack_ns,0.008632
cluster_metal_1200,mac_rate_margin,0
cluster_metal_1200,max_delays_ns,12.8333
cluster_metal_1200,period_ns,0.8333
cluster_metal_1200,power_mw,123.884
cluster_metal_1200,setup_slack_ns,0.025132
cluster_metal_1200,synth_cells,13555
cluster_metal_1200,timed_endpoints,22260
cluster_metal_1200,wire_length_um,161670
cluster_nan_1125,bench_fold_cycles,64
cluster_nan_1125,bench_keys_per_block,7
cluster_nan_1125,bench_macs_per_cycle,112
cluster_nan_1125,cell_area_um2,3056.19
cluster_nan_1125,core_area_um2,68137
cluster_nan_1125,die_area_um2,69374.7
cluster_nan_1125,excepted_endpoints,1978
cluster_nan_1125,exceptions,15
cluster_nan_1125,hold_slack_ns,0.008632
cluster_nan_1125,mac_rate_margin,0
cluster_nan_1125,max_delays_ns,12.8888
cluster_nan_1125,period_ns,0.8888
cluster_nan_1125,power_mw,116.445
cluster_nan_1125,setup_slack_ns,0.080632
cluster_nan_1125,synth_cells,13420
cluster_nan_1125,timed_endpoints,22260
cluster_nan_1125,wire_length_um,161670
cluster_nan_1200,bench_fold_cycles,64
cluster_nan_1200,bench_keys_per_block,7
cluster_nan_1200,bench_macs_per_cycle,112
cluster_nan_1200,cell_area_um2,3056.19
cluster_nan_1200,core_area_um2,68137
cluster_nan_1200,die_area_um2,69374.7
cluster_nan_1200,excepted_endpoints,1978
cluster_nan_1200,exceptions,15
cluster_nan_1200,hold_slack_ns,0.008632
cluster_nan_1200,mac_rate_margin,0
cluster_nan_1200,max_delays_ns,12.8333
cluster_nan_1200,period_ns,0.8333
cluster_nan_1200,power_mw,123.89
cluster_nan_1200,setup_slack_ns,0.025132
cluster_nan_1200,synth_cells,13420
cluster_nan_1200,timed_endpoints,22260
cluster_nan_1200,wire_length_um,161670
cluster_power,bench_fold_cycles,64
cluster_power,bench_keys_per_block,7
cluster_power,bench_macs_per_cycle,112
cluster_power,cell_area_um2,2928.35
cluster_power,core_area_um2,68137
cluster_power,die_area_um2,69374.7
cluster_power,excepted_endpoints,1978
cluster_power,exceptions,15
cluster_power,hold_slack_ns,0.00725
cluster_power,mac_rate_margin,0
cluster_power,max_delays_ns,12.8888
cluster_power,period_ns,0.8888
cluster_power,power_mw,114.426
cluster_power,setup_slack_ns,0.033737
cluster_power,synth_cells,13395
cluster_power,timed_endpoints,22160
cluster_power,wire_length_um,170768
cluster_recode,bench_fold_cycles,64
cluster_recode,bench_keys_per_block,7
cluster_recode,bench_macs_per_cycle,112
cluster_recode,cell_area_um2,2928.35
cluster_recode,core_area_um2,68137
cluster_recode,die_area_um2,69374.7
cluster_recode,excepted_endpoints,1978
cluster_recode,exceptions,15
cluster_recode,hold_slack_ns,0.00725
cluster_recode,mac_rate_margin,0
cluster_recode,max_delays_ns,12.8888
cluster_recode,period_ns,0.8888
cluster_recode,power_mw,114.426
cluster_recode,setup_slack_ns,0.033737
cluster_recode,synth_cells,13395
cluster_recode,timed_endpoints,22160
cluster_recode,wire_length_um,170768
cluster_spare_1125,bench_fold_cycles,64
cluster_spare_1125,bench_keys_per_block,7
cluster_spare_1125,bench_macs_per_cycle,112
cluster_spare_1125,cell_area_um2,3056.19
cluster_spare_1125,core_area_um2,68137
cluster_spare_1125,die_area_um2,69374.7
cluster_spare_1125,excepted_endpoints,1978
cluster_spare_1125,exceptions,15
cluster_spare_1125,hold_slack_ns,0.008671
cluster_spare_1125,mac_rate_margin,0
cluster_spare_1125,max_delays_ns,12.8888
cluster_spare_1125,period_ns,0.8888
cluster_spare_1125,power_mw,116.439
cluster_spare_1125,setup_slack_ns,0.080632
cluster_spare_1125,synth_cells,13510
cluster_spare_1125,timed_endpoints,22260
cluster_spare_1125,wire_length_um,161589
cluster_spare_1200,bench_fold_cycles,64
cluster_spare_1200,bench_keys_per_block,7
cluster_spare_1200,bench_macs_per_cycle,112
cluster_spare_1200,cell_area_um2,3056.19
cluster_spare_1200,core_area_um2,68137
cluster_spare_1200,die_area_um2,69374.7
cluster_spare_1200,excepted_endpoints,1978
cluster_spare_1200,exceptions,15
cluster_spare_1200,hold_slack_ns,0.008671
cluster_spare_1200,mac_rate_margin,0
cluster_spare_1200,max_delays_ns,12.8333
cluster_spare_1200,period_ns,0.8333
cluster_spare_1200,power_mw,123.884
cluster_spare_1200,setup_slack_ns,0.025132
cluster_spare_1200,synth_cells,13510
cluster_spare_1200,timed_endpoints,22260
cluster_spare_1200,wire_length_um,161589
tile,bench_fold_cycles,64
tile,bench_keys_per_block,7
tile,bench_macs_per_cycle,112
tile,cell_area_um2,3779.06
tile,core_area_um2,6517.26
tile,die_area_um2,6561
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.00656
tile,period_ns,0.8888
tile,power_mw,13.1966
tile,setup_slack_ns,0.030971
tile,synth_cells,25497
tile,timed_endpoints,14216
tile,wire_length_um,112243
tile_1200,bench_fold_cycles,64
tile_1200,bench_keys_per_block,7
tile_1200,bench_macs_per_cycle,112
tile_1200,cell_area_um2,3713.42
tile_1200,core_area_um2,6517.26
tile_1200,die_area_um2,6561
tile_1200,excepted_endpoints,0
tile_1200,exceptions,4
tile_1200,hold_slack_ns,0.007455
tile_1200,period_ns,0.8333
tile_1200,power_mw,13.0068
tile_1200,setup_slack_ns,0.02655
tile_1200,synth_cells,25547
tile_1200,timed_endpoints,14216
tile_1200,wire_length_um,108154
tile_nan_1125,bench_fold_cycles,64
tile_nan_1125,bench_keys_per_block,7
tile_nan_1125,bench_macs_per_cycle,112
tile_nan_1125,cell_area_um2,3737.77
tile_nan_1125,core_area_um2,6517.26
tile_nan_1125,die_area_um2,6561
tile_nan_1125,excepted_endpoints,0
tile_nan_1125,exceptions,4
tile_nan_1125,hold_slack_ns,0.006993
tile_nan_1125,period_ns,0.8888
tile_nan_1125,power_mw,12.3007
tile_nan_1125,setup_slack_ns,0.041712
tile_nan_1125,synth_cells,25716
tile_nan_1125,timed_endpoints,14276
tile_nan_1125,wire_length_um,108804
tile_nan_1200,bench_fold_cycles,64
tile_nan_1200,bench_keys_per_block,7
tile_nan_1200,bench_macs_per_cycle,112
tile_nan_1200,cell_area_um2,3737.77
tile_nan_1200,core_area_um2,6517.26
tile_nan_1200,die_area_um2,6561
tile_nan_1200,excepted_endpoints,0
tile_nan_1200,exceptions,4
tile_nan_1200,hold_slack_ns,0.006993
tile_nan_1200,period_ns,0.8333
tile_nan_1200,power_mw,13.0847
tile_nan_1200,setup_slack_ns,0.034096
tile_nan_1200,synth_cells,25716
tile_nan_1200,timed_endpoints,14276
tile_nan_1200,wire_length_um,108804
tile_power,bench_fold_cycles,64
tile_power,bench_keys_per_block,7
tile_power,bench_macs_per_cycle,112
tile_power,cell_area_um2,3669.87
tile_power,core_area_um2,6517.26
tile_power,die_area_um2,6561
tile_power,excepted_endpoints,0
tile_power,exceptions,4
tile_power,hold_slack_ns,0.009602
tile_power,period_ns,0.8888
tile_power,power_mw,12.1276
tile_power,setup_slack_ns,0.027514
tile_power,synth_cells,25497
tile_power,timed_endpoints,14216
tile_power,wire_length_um,110574
tile_spare_1125,bench_fold_cycles,64
tile_spare_1125,bench_keys_per_block,7
tile_spare_1125,bench_macs_per_cycle,112
tile_spare_1125,cell_area_um2,3737.77
tile_spare_1125,core_area_um2,6517.26
tile_spare_1125,die_area_um2,6561
tile_spare_1125,excepted_endpoints,0
tile_spare_1125,exceptions,4
tile_spare_1125,hold_slack_ns,0.007597
tile_spare_1125,period_ns,0.8888
tile_spare_1125,power_mw,12.3001
tile_spare_1125,setup_slack_ns,0.041428
tile_spare_1125,synth_cells,25547
tile_spare_1125,timed_endpoints,14276
tile_spare_1125,wire_length_um,108610
tile_spare_1200,bench_fold_cycles,64
tile_spare_1200,bench_keys_per_block,7
tile_spare_1200,bench_macs_per_cycle,112
tile_spare_1200,cell_area_um2,3737.77
tile_spare_1200,core_area_um2,6517.26
tile_spare_1200,die_area_um2,6561
tile_spare_1200,excepted_endpoints,0
tile_spare_1200,exceptions,4
tile_spare_1200,hold_slack_ns,0.007597
tile_spare_1200,period_ns,0.8333
tile_spare_1200,power_mw,13.084
tile_spare_1200,setup_slack_ns,0.034096
tile_spare_1200,synth_cells,25547
tile_spare_1200,timed_endpoints,14276
tile_spare_1200,wire_length_um,108610
