# ============================================================================
# grt_post.tcl
# Timing and overflow report after global routing
# ============================================================================

set out_dir $::env(FLOW_LEVEL_BUILD)/route
file mkdir $out_dir
set report $out_dir/grt_timing.rpt

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
sta::redirect_file_append_begin $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_tns -max -digits 1
report_design_area
foreach corner {slow fast} {
  puts [format "setup slack %s %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "hold slack %s %.1f" $corner [worst_slack -min -corner $corner]]
  puts [format "tns %s %.1f" $corner [total_negative_slack -max -corner $corner]]
}
sta::redirect_file_end
