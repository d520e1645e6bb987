name,figure,value
igloolik_cmp,bench_cycles,6300
igloolik_cmp,bench_pixels_per_cycle,2
igloolik_cmp,cell_area_um2,9338.21
igloolik_cmp,core_area_um2,40408.5
igloolik_cmp,die_area_um2,42169.8
igloolik_cmp,excepted_endpoints,2660
igloolik_cmp,exceptions,16
igloolik_cmp,hold_slack_ns,0.008034
igloolik_cmp,max_delays_ns,1
igloolik_cmp,period_ns,1
igloolik_cmp,power_mw,97.1103
igloolik_cmp,setup_slack_ns,0.030569
igloolik_cmp,synth_cells,48294
igloolik_cmp,timed_endpoints,56976
igloolik_cmp,wire_length_um,505259
igloolik_cmp_compact,bench_cycles,6300
igloolik_cmp_compact,bench_pixels_per_cycle,2
igloolik_cmp_compact,cell_area_um2,9304.17
igloolik_cmp_compact,core_area_um2,33790.9
igloolik_cmp_compact,die_area_um2,35403.3
igloolik_cmp_compact,excepted_endpoints,2660
igloolik_cmp_compact,exceptions,16
igloolik_cmp_compact,hold_slack_ns,0.007663
igloolik_cmp_compact,max_delays_ns,1
igloolik_cmp_compact,period_ns,1
igloolik_cmp_compact,power_mw,96.4974
igloolik_cmp_compact,setup_slack_ns,0.031455
igloolik_cmp_compact,synth_cells,48294
igloolik_cmp_compact,timed_endpoints,56976
igloolik_cmp_compact,wire_length_um,527932
igloolik_cmp_compact_eco_cells,bench_cycles,6300
igloolik_cmp_compact_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_compact_eco_cells,cell_area_um2,9313.51
igloolik_cmp_compact_eco_cells,core_area_um2,33790.9
igloolik_cmp_compact_eco_cells,die_area_um2,35403.3
igloolik_cmp_compact_eco_cells,excepted_endpoints,2660
igloolik_cmp_compact_eco_cells,exceptions,16
igloolik_cmp_compact_eco_cells,hold_slack_ns,0.007674
igloolik_cmp_compact_eco_cells,max_delays_ns,1
igloolik_cmp_compact_eco_cells,period_ns,1
igloolik_cmp_compact_eco_cells,power_mw,96.4837
igloolik_cmp_compact_eco_cells,setup_slack_ns,0.031452
igloolik_cmp_compact_eco_cells,synth_cells,48348
igloolik_cmp_compact_eco_cells,timed_endpoints,56976
igloolik_cmp_compact_eco_cells,wire_length_um,533256
igloolik_cmp_eco,bench_cycles,6300
igloolik_cmp_eco,bench_pixels_per_cycle,2
igloolik_cmp_eco,cell_area_um2,9338.21
igloolik_cmp_eco,core_area_um2,40408.5
igloolik_cmp_eco,die_area_um2,42169.8
igloolik_cmp_eco,excepted_endpoints,2660
igloolik_cmp_eco,exceptions,16
igloolik_cmp_eco,hold_slack_ns,0.007738
igloolik_cmp_eco,max_delays_ns,1
igloolik_cmp_eco,period_ns,1
igloolik_cmp_eco,power_mw,97.1119
igloolik_cmp_eco,setup_slack_ns,-0.153489
igloolik_cmp_eco,synth_cells,48348
igloolik_cmp_eco,timed_endpoints,56976
igloolik_cmp_eco,wire_length_um,512074
igloolik_cmp_eco_cells,bench_cycles,6300
igloolik_cmp_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_eco_cells,cell_area_um2,9347.66
igloolik_cmp_eco_cells,core_area_um2,40408.5
igloolik_cmp_eco_cells,die_area_um2,42169.8
igloolik_cmp_eco_cells,excepted_endpoints,2660
igloolik_cmp_eco_cells,exceptions,16
igloolik_cmp_eco_cells,hold_slack_ns,0.00808
igloolik_cmp_eco_cells,max_delays_ns,1
igloolik_cmp_eco_cells,period_ns,1
igloolik_cmp_eco_cells,power_mw,97.102
igloolik_cmp_eco_cells,setup_slack_ns,0.030569
igloolik_cmp_eco_cells,synth_cells,48348
igloolik_cmp_eco_cells,timed_endpoints,56976
igloolik_cmp_eco_cells,wire_length_um,511126
igloolik_cmp_fast,bench_cycles,6619
igloolik_cmp_fast,bench_pixels_per_cycle,2
igloolik_cmp_fast,cell_area_um2,9641.05
igloolik_cmp_fast,core_area_um2,40408.5
igloolik_cmp_fast,die_area_um2,42169.8
igloolik_cmp_fast,excepted_endpoints,2672
igloolik_cmp_fast,exceptions,16
igloolik_cmp_fast,hold_slack_ns,0.00755
igloolik_cmp_fast,max_delays_ns,0.833
igloolik_cmp_fast,period_ns,0.833
igloolik_cmp_fast,power_mw,110.057
igloolik_cmp_fast,setup_slack_ns,0.028721
igloolik_cmp_fast,synth_cells,51624
igloolik_cmp_fast,timed_endpoints,56976
igloolik_cmp_fast,wire_length_um,525431
igloolik_cmp_fast_eco_cells,bench_cycles,6619
igloolik_cmp_fast_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_fast_eco_cells,cell_area_um2,9652.13
igloolik_cmp_fast_eco_cells,core_area_um2,40408.5
igloolik_cmp_fast_eco_cells,die_area_um2,42169.8
igloolik_cmp_fast_eco_cells,excepted_endpoints,2672
igloolik_cmp_fast_eco_cells,exceptions,16
igloolik_cmp_fast_eco_cells,hold_slack_ns,0.007534
igloolik_cmp_fast_eco_cells,max_delays_ns,0.833
igloolik_cmp_fast_eco_cells,period_ns,0.833
igloolik_cmp_fast_eco_cells,power_mw,110.049
igloolik_cmp_fast_eco_cells,setup_slack_ns,0.028915
igloolik_cmp_fast_eco_cells,synth_cells,50931
igloolik_cmp_fast_eco_cells,timed_endpoints,56976
igloolik_cmp_fast_eco_cells,wire_length_um,531027
igloolik_cmp_wide,bench_cycles,6300
igloolik_cmp_wide,bench_pixels_per_cycle,2
igloolik_cmp_wide,cell_area_um2,9817.18
igloolik_cmp_wide,core_area_um2,40408.5
igloolik_cmp_wide,die_area_um2,42169.8
igloolik_cmp_wide,excepted_endpoints,2676
igloolik_cmp_wide,exceptions,16
igloolik_cmp_wide,hold_slack_ns,0.006106
igloolik_cmp_wide,max_delays_ns,1
igloolik_cmp_wide,period_ns,1
igloolik_cmp_wide,power_mw,85.7595
igloolik_cmp_wide,power_outside_macros_mw,20.3943
igloolik_cmp_wide,setup_slack_ns,0.04149
igloolik_cmp_wide,synth_cells,50365
igloolik_cmp_wide,timed_endpoints,61256
igloolik_cmp_wide,wire_length_um,521329
igloolik_cmp_wide_eco_cells,bench_cycles,6300
igloolik_cmp_wide_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_wide_eco_cells,cell_area_um2,9826.7
igloolik_cmp_wide_eco_cells,core_area_um2,40408.5
igloolik_cmp_wide_eco_cells,die_area_um2,42169.8
igloolik_cmp_wide_eco_cells,excepted_endpoints,2676
igloolik_cmp_wide_eco_cells,exceptions,16
igloolik_cmp_wide_eco_cells,hold_slack_ns,0.006092
igloolik_cmp_wide_eco_cells,max_delays_ns,1
igloolik_cmp_wide_eco_cells,period_ns,1
igloolik_cmp_wide_eco_cells,power_mw,85.7419
igloolik_cmp_wide_eco_cells,power_outside_macros_mw,20.3765
igloolik_cmp_wide_eco_cells,setup_slack_ns,0.039156
igloolik_cmp_wide_eco_cells,synth_cells,50687
igloolik_cmp_wide_eco_cells,timed_endpoints,61256
igloolik_cmp_wide_eco_cells,wire_length_um,525325
