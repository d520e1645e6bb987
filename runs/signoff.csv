name,figure,value
igloolik_cmp,bench_cycles,6300
igloolik_cmp,bench_pixels_per_cycle,2
igloolik_cmp,cell_area_um2,9342.32
igloolik_cmp,core_area_um2,40408.5
igloolik_cmp,die_area_um2,42169.8
igloolik_cmp,excepted_endpoints,2660
igloolik_cmp,exceptions,16
igloolik_cmp,hold_slack_ns,0.00767
igloolik_cmp,max_delays_ns,1
igloolik_cmp,period_ns,1
igloolik_cmp,power_mw,97.5367
igloolik_cmp,setup_slack_ns,0.031148
igloolik_cmp,synth_cells,48413
igloolik_cmp,timed_endpoints,56976
igloolik_cmp,wire_length_um,500577
igloolik_cmp_compact,bench_cycles,6300
igloolik_cmp_compact,bench_pixels_per_cycle,2
igloolik_cmp_compact,cell_area_um2,9318.68
igloolik_cmp_compact,core_area_um2,33790.9
igloolik_cmp_compact,die_area_um2,35403.3
igloolik_cmp_compact,excepted_endpoints,2660
igloolik_cmp_compact,exceptions,16
igloolik_cmp_compact,hold_slack_ns,0.007416
igloolik_cmp_compact,max_delays_ns,1
igloolik_cmp_compact,period_ns,1
igloolik_cmp_compact,power_mw,96.9284
igloolik_cmp_compact,setup_slack_ns,0.027662
igloolik_cmp_compact,synth_cells,48413
igloolik_cmp_compact,timed_endpoints,56976
igloolik_cmp_compact,wire_length_um,535484
igloolik_cmp_compact_eco_cells,bench_cycles,6300
igloolik_cmp_compact_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_compact_eco_cells,cell_area_um2,9329.23
igloolik_cmp_compact_eco_cells,core_area_um2,33790.9
igloolik_cmp_compact_eco_cells,die_area_um2,35403.3
igloolik_cmp_compact_eco_cells,excepted_endpoints,2660
igloolik_cmp_compact_eco_cells,exceptions,16
igloolik_cmp_compact_eco_cells,hold_slack_ns,0.007056
igloolik_cmp_compact_eco_cells,max_delays_ns,1
igloolik_cmp_compact_eco_cells,period_ns,1
igloolik_cmp_compact_eco_cells,power_mw,96.9151
igloolik_cmp_compact_eco_cells,setup_slack_ns,0.027577
igloolik_cmp_compact_eco_cells,synth_cells,48385
igloolik_cmp_compact_eco_cells,timed_endpoints,56976
igloolik_cmp_compact_eco_cells,wire_length_um,540872
igloolik_cmp_eco,bench_cycles,6300
igloolik_cmp_eco,bench_pixels_per_cycle,2
igloolik_cmp_eco,cell_area_um2,9342.32
igloolik_cmp_eco,core_area_um2,40408.5
igloolik_cmp_eco,die_area_um2,42169.8
igloolik_cmp_eco,excepted_endpoints,2660
igloolik_cmp_eco,exceptions,16
igloolik_cmp_eco,hold_slack_ns,0.007957
igloolik_cmp_eco,max_delays_ns,1
igloolik_cmp_eco,period_ns,1
igloolik_cmp_eco,power_mw,97.54
igloolik_cmp_eco,setup_slack_ns,-0.139869
igloolik_cmp_eco,synth_cells,48385
igloolik_cmp_eco,timed_endpoints,56976
igloolik_cmp_eco,wire_length_um,507706
igloolik_cmp_eco_cells,bench_cycles,6300
igloolik_cmp_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_eco_cells,cell_area_um2,9352.98
igloolik_cmp_eco_cells,core_area_um2,40408.5
igloolik_cmp_eco_cells,die_area_um2,42169.8
igloolik_cmp_eco_cells,excepted_endpoints,2660
igloolik_cmp_eco_cells,exceptions,16
igloolik_cmp_eco_cells,hold_slack_ns,0.007579
igloolik_cmp_eco_cells,max_delays_ns,1
igloolik_cmp_eco_cells,period_ns,1
igloolik_cmp_eco_cells,power_mw,97.5229
igloolik_cmp_eco_cells,setup_slack_ns,0.02448
igloolik_cmp_eco_cells,synth_cells,48385
igloolik_cmp_eco_cells,timed_endpoints,56976
igloolik_cmp_eco_cells,wire_length_um,505631
igloolik_cmp_fast,bench_cycles,6619
igloolik_cmp_fast,bench_pixels_per_cycle,2
igloolik_cmp_fast,cell_area_um2,9633.84
igloolik_cmp_fast,core_area_um2,40408.5
igloolik_cmp_fast,die_area_um2,42169.8
igloolik_cmp_fast,excepted_endpoints,2676
igloolik_cmp_fast,exceptions,16
igloolik_cmp_fast,hold_slack_ns,0.007773
igloolik_cmp_fast,max_delays_ns,0.833
igloolik_cmp_fast,period_ns,0.833
igloolik_cmp_fast,power_mw,109.929
igloolik_cmp_fast,setup_slack_ns,0.032772
igloolik_cmp_fast,synth_cells,51532
igloolik_cmp_fast,timed_endpoints,56976
igloolik_cmp_fast,wire_length_um,523457
igloolik_cmp_fast_eco_cells,bench_cycles,6619
igloolik_cmp_fast_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_fast_eco_cells,cell_area_um2,9644.54
igloolik_cmp_fast_eco_cells,core_area_um2,40408.5
igloolik_cmp_fast_eco_cells,die_area_um2,42169.8
igloolik_cmp_fast_eco_cells,excepted_endpoints,2676
igloolik_cmp_fast_eco_cells,exceptions,16
igloolik_cmp_fast_eco_cells,hold_slack_ns,0.007767
igloolik_cmp_fast_eco_cells,max_delays_ns,0.833
igloolik_cmp_fast_eco_cells,period_ns,0.833
igloolik_cmp_fast_eco_cells,power_mw,109.916
igloolik_cmp_fast_eco_cells,setup_slack_ns,0.031207
igloolik_cmp_fast_eco_cells,synth_cells,51113
igloolik_cmp_fast_eco_cells,timed_endpoints,56976
igloolik_cmp_fast_eco_cells,wire_length_um,528999
igloolik_cmp_wide,bench_cycles,6300
igloolik_cmp_wide,bench_pixels_per_cycle,2
igloolik_cmp_wide,cell_area_um2,9781.17
igloolik_cmp_wide,core_area_um2,40408.5
igloolik_cmp_wide,die_area_um2,42169.8
igloolik_cmp_wide,excepted_endpoints,2660
igloolik_cmp_wide,exceptions,16
igloolik_cmp_wide,hold_slack_ns,0.007103
igloolik_cmp_wide,max_delays_ns,1
igloolik_cmp_wide,period_ns,1
igloolik_cmp_wide,power_mw,85.1186
igloolik_cmp_wide,power_outside_macros_mw,19.7521
igloolik_cmp_wide,setup_slack_ns,0.042183
igloolik_cmp_wide,synth_cells,50429
igloolik_cmp_wide,timed_endpoints,61256
igloolik_cmp_wide,wire_length_um,530416
igloolik_cmp_wide_eco_cells,bench_cycles,6300
igloolik_cmp_wide_eco_cells,bench_pixels_per_cycle,2
igloolik_cmp_wide_eco_cells,cell_area_um2,9790.88
igloolik_cmp_wide_eco_cells,core_area_um2,40408.5
igloolik_cmp_wide_eco_cells,die_area_um2,42169.8
igloolik_cmp_wide_eco_cells,excepted_endpoints,2660
igloolik_cmp_wide_eco_cells,exceptions,16
igloolik_cmp_wide_eco_cells,hold_slack_ns,0.007101
igloolik_cmp_wide_eco_cells,max_delays_ns,1
igloolik_cmp_wide_eco_cells,period_ns,1
igloolik_cmp_wide_eco_cells,power_mw,85.1012
igloolik_cmp_wide_eco_cells,power_outside_macros_mw,19.7345
igloolik_cmp_wide_eco_cells,setup_slack_ns,0.038831
igloolik_cmp_wide_eco_cells,synth_cells,50670
igloolik_cmp_wide_eco_cells,timed_endpoints,61256
igloolik_cmp_wide_eco_cells,wire_length_um,533599
