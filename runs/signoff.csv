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
