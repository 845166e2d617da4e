name,figure,value
rxc_slice,bench_beats_per_kcycle,1000
rxc_slice,bench_short_beats_per_kcycle,807
rxc_slice,cell_area_um2,11455.8
rxc_slice,core_area_um2,24757.5
rxc_slice,die_area_um2,24757.5
rxc_slice,excepted_endpoints,0
rxc_slice,exceptions,4
rxc_slice,hold_slack_ns,0.010671
rxc_slice,period_ns,0.69444
rxc_slice,power_mw,142.214
rxc_slice,setup_slack_ns,0.02899
rxc_slice,synth_cells,60138
rxc_slice,timed_endpoints,72956
rxc_slice,wire_length_um,558178
rxc_top,bench_beats_per_kcycle,942
rxc_top,bench_cycles,5399
rxc_top,bench_group_writes_per_kcycle,2000
rxc_top,cell_area_um2,8702.04
rxc_top,core_area_um2,296643
rxc_top,die_area_um2,296643
rxc_top,excepted_endpoints,1219
rxc_top,exceptions,16
rxc_top,hold_slack_ns,0.001713
rxc_top,max_delays_ns,5.69444
rxc_top,period_ns,0.69444
rxc_top,power_mw,1207.24
rxc_top,setup_slack_ns,0.00115
rxc_top,synth_cells,24028
rxc_top,timed_endpoints,54652
rxc_top,wire_length_um,2.17788e+06
