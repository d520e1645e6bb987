name,figure,value
igloolik_cmp,bench_cycles,6300
igloolik_cmp,bench_pixels_per_cycle,2
igloolik_cmp,cell_area_um2,9801.32
igloolik_cmp,core_area_um2,41349
igloolik_cmp,die_area_um2,43125.9
igloolik_cmp,excepted_endpoints,2660
igloolik_cmp,exceptions,16
igloolik_cmp,hold_slack_ns,0.001395
igloolik_cmp,max_delays_ns,1
igloolik_cmp,period_ns,1
igloolik_cmp,power_mw,101.839
igloolik_cmp,setup_slack_ns,0.026555
igloolik_cmp,synth_cells,53945
igloolik_cmp,timed_endpoints,55954
igloolik_cmp,wire_length_um,524744
igloolik_cmp_eco,bench_cycles,6300
igloolik_cmp_eco,bench_pixels_per_cycle,2
igloolik_cmp_eco,cell_area_um2,9810.21
igloolik_cmp_eco,core_area_um2,41349
igloolik_cmp_eco,die_area_um2,43125.9
igloolik_cmp_eco,excepted_endpoints,2660
igloolik_cmp_eco,exceptions,16
igloolik_cmp_eco,hold_slack_ns,0.001312
igloolik_cmp_eco,max_delays_ns,1
igloolik_cmp_eco,period_ns,1
igloolik_cmp_eco,power_mw,101.831
igloolik_cmp_eco,setup_slack_ns,0.026403
igloolik_cmp_eco,synth_cells,54198
igloolik_cmp_eco,timed_endpoints,55954
igloolik_cmp_eco,wire_length_um,530630
