name,figure,value
igloolik_cmp,bench_cycles,6300
igloolik_cmp,bench_pixels_per_cycle,2
igloolik_cmp,cell_area_um2,9942.83
igloolik_cmp,core_area_um2,41349
igloolik_cmp,die_area_um2,43125.9
igloolik_cmp,excepted_endpoints,2660
igloolik_cmp,exceptions,16
igloolik_cmp,hold_slack_ns,0.008794
igloolik_cmp,max_delays_ns,1
igloolik_cmp,period_ns,1
igloolik_cmp,power_mw,101.48
igloolik_cmp,setup_slack_ns,0.032936
igloolik_cmp,synth_cells,53945
igloolik_cmp,timed_endpoints,55954
igloolik_cmp,wire_length_um,528005
igloolik_cmp_eco,bench_cycles,6300
igloolik_cmp_eco,bench_pixels_per_cycle,2
igloolik_cmp_eco,cell_area_um2,9942.83
igloolik_cmp_eco,core_area_um2,41349
igloolik_cmp_eco,die_area_um2,43125.9
igloolik_cmp_eco,excepted_endpoints,2660
igloolik_cmp_eco,exceptions,16
igloolik_cmp_eco,hold_slack_ns,0.008969
igloolik_cmp_eco,max_delays_ns,1
igloolik_cmp_eco,period_ns,1
igloolik_cmp_eco,power_mw,101.483
igloolik_cmp_eco,setup_slack_ns,-0.113155
igloolik_cmp_eco,synth_cells,54198
igloolik_cmp_eco,timed_endpoints,55954
igloolik_cmp_eco,wire_length_um,534798
igloolik_cmp_eco_cells,bench_cycles,6300
igloolik_cmp_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_eco_cells,cell_area_um2,9951.68
igloolik_cmp_eco_cells,core_area_um2,41349
igloolik_cmp_eco_cells,die_area_um2,43125.9
igloolik_cmp_eco_cells,excepted_endpoints,2660
igloolik_cmp_eco_cells,exceptions,16
igloolik_cmp_eco_cells,hold_slack_ns,0.008944
igloolik_cmp_eco_cells,max_delays_ns,1
igloolik_cmp_eco_cells,period_ns,1
igloolik_cmp_eco_cells,power_mw,101.472
igloolik_cmp_eco_cells,setup_slack_ns,0.033387
igloolik_cmp_eco_cells,synth_cells,54198
igloolik_cmp_eco_cells,timed_endpoints,55954
igloolik_cmp_eco_cells,wire_length_um,533783
