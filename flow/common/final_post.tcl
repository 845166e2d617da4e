# ============================================================================
# final_post.tcl
# Final timing at both corners from extracted parasitics
# ============================================================================

# The port budgets are read again against the routed tree, and the
# parasitics once for each corner, because a single read_spef annotates the
# first corner only and leaves fast-corner hold off.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Without detailed routing there is no extraction, and the estimate from
# the global routes stands in.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  utl::warn FLW 172 "No extracted parasitics; timing is from the global routes."
  estimate_parasitics -global_routing
}

set out_dir $::env(FLOW_LEVEL_BUILD)/final
file mkdir $out_dir
set report $out_dir/timing.rpt

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
sta::redirect_file_append_begin $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source $::env(FLOW_COMMON_DIR)/clock_report.tcl
foreach corner {slow fast} {
  puts [format "setup slack %s %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "hold slack %s %.1f" $corner [worst_slack -min -corner $corner]]
  puts [format "tns %s %.1f" $corner [total_negative_slack -max -corner $corner]]
}
sta::redirect_file_end
