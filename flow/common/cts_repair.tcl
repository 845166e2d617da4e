# ============================================================================
# cts_repair.tcl
# Port budgets, repair and report after CTS
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The constraints count port delays from the mean clock arrival, which they
# can measure only once the tree is built.
# A level may set wire values of its own over the platform's
proc source_parasitics {} {
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  }
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)
if {[info exists ::env(REPAIR_SDC_TCL)]} {
  source $::env(REPAIR_SDC_TCL)
}
set_propagated_clock [all_clocks]
source_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
# Repair settings that the place-and-route tool keeps in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)

# Limits after timing repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# A level with fences adds the cells that repair made to them
if {[info exists ::env(LEVEL_FENCE_TCL)]} {
  source $::env(LEVEL_FENCE_TCL)
}
detailed_placement
utl::info FLW 160 "Placement violations after repair [check_placement -verbose]."
source_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set out_dir $::env(FLOW_LEVEL_BUILD)/cts
file mkdir $out_dir
write_def $out_dir/$::env(DESIGN_NAME).def

set report $out_dir/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
sta::redirect_file_append_begin $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
  puts [format "setup slack %s %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "hold slack %s %.1f" $corner [worst_slack -min -corner $corner]]
}
sta::redirect_file_end
