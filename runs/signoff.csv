name,figure,value
rxc_slice,bench_beats_per_kcycle,1000
rxc_slice,bench_short_beats_per_kcycle,807
rxc_slice,cell_area_um2,11792
rxc_slice,core_area_um2,24757.5
rxc_slice,die_area_um2,24757.5
rxc_slice,excepted_endpoints,0
rxc_slice,exceptions,4
rxc_slice,hold_slack_ns,0.01697
rxc_slice,period_ns,0.69444
rxc_slice,power_mw,143.766
rxc_slice,setup_slack_ns,0.037284
rxc_slice,synth_cells,63432
rxc_slice,timed_endpoints,75336
rxc_slice,wire_length_um,568564
rxc_slice_b0,bench_beats_per_kcycle,1000
rxc_slice_b0,bench_short_beats_per_kcycle,807
rxc_slice_b0,cell_area_um2,11792
rxc_slice_b0,core_area_um2,24757.5
rxc_slice_b0,die_area_um2,24757.5
rxc_slice_b0,excepted_endpoints,0
rxc_slice_b0,exceptions,4
rxc_slice_b0,hold_slack_ns,0.01697
rxc_slice_b0,period_ns,0.66667
rxc_slice_b0,power_mw,149.163
rxc_slice_b0,setup_slack_ns,0.016111
rxc_slice_b0,synth_cells,63432
rxc_slice_b0,timed_endpoints,75336
rxc_slice_b0,wire_length_um,568564
rxc_top,bench_beats_per_kcycle,940
rxc_top,bench_cycles,5399
rxc_top,bench_group_writes_per_kcycle,2000
rxc_top,cell_area_um2,8716.08
rxc_top,core_area_um2,296643
rxc_top,die_area_um2,296643
rxc_top,excepted_endpoints,1210
rxc_top,exceptions,16
rxc_top,hold_slack_ns,0.002327
rxc_top,max_delays_ns,5.69444
rxc_top,period_ns,0.69444
rxc_top,power_mw,1263.21
rxc_top,setup_slack_ns,0.008328
rxc_top,synth_cells,23808
rxc_top,timed_endpoints,54712
rxc_top,wire_length_um,2.22222e+06
rxc_top_b0,bench_beats_per_kcycle,940
rxc_top_b0,bench_cycles,5399
rxc_top_b0,bench_group_writes_per_kcycle,2000
rxc_top_b0,cell_area_um2,8772.6
rxc_top_b0,core_area_um2,296643
rxc_top_b0,die_area_um2,296643
rxc_top_b0,excepted_endpoints,1210
rxc_top_b0,exceptions,16
rxc_top_b0,hold_slack_ns,0.002323
rxc_top_b0,max_delays_ns,5.66667
rxc_top_b0,period_ns,0.66667
rxc_top_b0,power_mw,1266.54
rxc_top_b0,setup_slack_ns,0.003364
rxc_top_b0,synth_cells,23808
rxc_top_b0,timed_endpoints,54712
rxc_top_b0,wire_length_um,2.22123e+06
