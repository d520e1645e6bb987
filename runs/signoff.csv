name,figure,value
igloolik_cmp,bench_cycles,6300
igloolik_cmp,bench_pixels_per_cycle,2
igloolik_cmp,cell_area_um2,9347.66
igloolik_cmp,core_area_um2,40408.5
igloolik_cmp,die_area_um2,42169.8
igloolik_cmp,excepted_endpoints,2660
igloolik_cmp,exceptions,16
igloolik_cmp,hold_slack_ns,0.00838
igloolik_cmp,max_delays_ns,1
igloolik_cmp,period_ns,1
igloolik_cmp,power_mw,97.6319
igloolik_cmp,setup_slack_ns,0.050002
igloolik_cmp,synth_cells,48294
igloolik_cmp,timed_endpoints,56976
igloolik_cmp,wire_length_um,510925
igloolik_cmp_compact,bench_cycles,6300
igloolik_cmp_compact,bench_pixels_per_cycle,2
igloolik_cmp_compact,cell_area_um2,9322.93
igloolik_cmp_compact,core_area_um2,33790.9
igloolik_cmp_compact,die_area_um2,35403.3
igloolik_cmp_compact,excepted_endpoints,2660
igloolik_cmp_compact,exceptions,16
igloolik_cmp_compact,hold_slack_ns,0.006531
igloolik_cmp_compact,max_delays_ns,1
igloolik_cmp_compact,period_ns,1
igloolik_cmp_compact,power_mw,96.5591
igloolik_cmp_compact,setup_slack_ns,0.037456
igloolik_cmp_compact,synth_cells,48294
igloolik_cmp_compact,timed_endpoints,56976
igloolik_cmp_compact,wire_length_um,536548
igloolik_cmp_compact_eco_cells,bench_cycles,6300
igloolik_cmp_compact_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_compact_eco_cells,cell_area_um2,9332.79
igloolik_cmp_compact_eco_cells,core_area_um2,33790.9
igloolik_cmp_compact_eco_cells,die_area_um2,35403.3
igloolik_cmp_compact_eco_cells,excepted_endpoints,2660
igloolik_cmp_compact_eco_cells,exceptions,16
igloolik_cmp_compact_eco_cells,hold_slack_ns,0.00663
igloolik_cmp_compact_eco_cells,max_delays_ns,1
igloolik_cmp_compact_eco_cells,period_ns,1
igloolik_cmp_compact_eco_cells,power_mw,96.5445
igloolik_cmp_compact_eco_cells,setup_slack_ns,0.037441
igloolik_cmp_compact_eco_cells,synth_cells,48348
igloolik_cmp_compact_eco_cells,timed_endpoints,56976
igloolik_cmp_compact_eco_cells,wire_length_um,541766
igloolik_cmp_eco,bench_cycles,6300
igloolik_cmp_eco,bench_pixels_per_cycle,2
igloolik_cmp_eco,cell_area_um2,9347.66
igloolik_cmp_eco,core_area_um2,40408.5
igloolik_cmp_eco,die_area_um2,42169.8
igloolik_cmp_eco,excepted_endpoints,2660
igloolik_cmp_eco,exceptions,16
igloolik_cmp_eco,hold_slack_ns,0.007677
igloolik_cmp_eco,max_delays_ns,1
igloolik_cmp_eco,period_ns,1
igloolik_cmp_eco,power_mw,97.6395
igloolik_cmp_eco,setup_slack_ns,-0.175228
igloolik_cmp_eco,synth_cells,48348
igloolik_cmp_eco,timed_endpoints,56976
igloolik_cmp_eco,wire_length_um,517761
igloolik_cmp_eco_cells,bench_cycles,6300
igloolik_cmp_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_eco_cells,cell_area_um2,9357.36
igloolik_cmp_eco_cells,core_area_um2,40408.5
igloolik_cmp_eco_cells,die_area_um2,42169.8
igloolik_cmp_eco_cells,excepted_endpoints,2660
igloolik_cmp_eco_cells,exceptions,16
igloolik_cmp_eco_cells,hold_slack_ns,0.008139
igloolik_cmp_eco_cells,max_delays_ns,1
igloolik_cmp_eco_cells,period_ns,1
igloolik_cmp_eco_cells,power_mw,97.6221
igloolik_cmp_eco_cells,setup_slack_ns,0.049912
igloolik_cmp_eco_cells,synth_cells,48348
igloolik_cmp_eco_cells,timed_endpoints,56976
igloolik_cmp_eco_cells,wire_length_um,516811
igloolik_cmp_fast,bench_cycles,6619
igloolik_cmp_fast,bench_pixels_per_cycle,2
igloolik_cmp_fast,cell_area_um2,9656.49
igloolik_cmp_fast,core_area_um2,40408.5
igloolik_cmp_fast,die_area_um2,42169.8
igloolik_cmp_fast,excepted_endpoints,2672
igloolik_cmp_fast,exceptions,16
igloolik_cmp_fast,hold_slack_ns,0.007024
igloolik_cmp_fast,max_delays_ns,0.833
igloolik_cmp_fast,period_ns,0.833
igloolik_cmp_fast,power_mw,110.246
igloolik_cmp_fast,setup_slack_ns,0.053844
igloolik_cmp_fast,synth_cells,51624
igloolik_cmp_fast,timed_endpoints,56976
igloolik_cmp_fast,wire_length_um,526388
igloolik_cmp_fast_eco_cells,bench_cycles,6619
igloolik_cmp_fast_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_fast_eco_cells,cell_area_um2,9667.53
igloolik_cmp_fast_eco_cells,core_area_um2,40408.5
igloolik_cmp_fast_eco_cells,die_area_um2,42169.8
igloolik_cmp_fast_eco_cells,excepted_endpoints,2672
igloolik_cmp_fast_eco_cells,exceptions,16
igloolik_cmp_fast_eco_cells,hold_slack_ns,0.007104
igloolik_cmp_fast_eco_cells,max_delays_ns,0.833
igloolik_cmp_fast_eco_cells,period_ns,0.833
igloolik_cmp_fast_eco_cells,power_mw,110.24
igloolik_cmp_fast_eco_cells,setup_slack_ns,0.026311
igloolik_cmp_fast_eco_cells,synth_cells,50931
igloolik_cmp_fast_eco_cells,timed_endpoints,56976
igloolik_cmp_fast_eco_cells,wire_length_um,531526
igloolik_cmp_wide,bench_cycles,6300
igloolik_cmp_wide,bench_pixels_per_cycle,2
igloolik_cmp_wide,cell_area_um2,9720.49
igloolik_cmp_wide,core_area_um2,40408.5
igloolik_cmp_wide,die_area_um2,42169.8
igloolik_cmp_wide,excepted_endpoints,2676
igloolik_cmp_wide,exceptions,16
igloolik_cmp_wide,hold_slack_ns,0.006747
igloolik_cmp_wide,max_delays_ns,1
igloolik_cmp_wide,period_ns,1
igloolik_cmp_wide,power_mw,85.2502
igloolik_cmp_wide,power_outside_macros_mw,19.8849
igloolik_cmp_wide,setup_slack_ns,0.028804
igloolik_cmp_wide,synth_cells,50365
igloolik_cmp_wide,timed_endpoints,61256
igloolik_cmp_wide,wire_length_um,522457
igloolik_cmp_wide_eco_cells,bench_cycles,6300
igloolik_cmp_wide_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_wide_eco_cells,cell_area_um2,9730.31
igloolik_cmp_wide_eco_cells,core_area_um2,40408.5
igloolik_cmp_wide_eco_cells,die_area_um2,42169.8
igloolik_cmp_wide_eco_cells,excepted_endpoints,2676
igloolik_cmp_wide_eco_cells,exceptions,16
igloolik_cmp_wide_eco_cells,hold_slack_ns,0.007219
igloolik_cmp_wide_eco_cells,max_delays_ns,1
igloolik_cmp_wide_eco_cells,period_ns,1
igloolik_cmp_wide_eco_cells,power_mw,85.2354
igloolik_cmp_wide_eco_cells,power_outside_macros_mw,19.8699
igloolik_cmp_wide_eco_cells,setup_slack_ns,0.027479
igloolik_cmp_wide_eco_cells,synth_cells,50687
igloolik_cmp_wide_eco_cells,timed_endpoints,61256
igloolik_cmp_wide_eco_cells,wire_length_um,526424
