# ============================================================================
# placed_views.tcl
# Placed DEF, settings and slow-corner timing
# ============================================================================

set out_dir $::env(FLOW_LEVEL_BUILD)/place
file mkdir $out_dir
set level $::env(DESIGN_NAME)

# Placed DEF
write_def $out_dir/$level.def

# Settings that the floorplan check holds the layout to
source $::env(FLOW_PART_DIR)/geometry.tcl
set handle [open $out_dir/settings.tcl w]
puts $handle [list set setting(halo) $geometry(halo)]
foreach name {DESIGN_NAME MAX_ROUTING_LAYER MIN_ROUTING_LAYER SCAN_DOMAINS SCAN_CHAIN_MAX
              SCAN_SYNC_PATTERNS FLOW_PLANNED_ALLOWANCE TECH_LEF SC_LEF ADDITIONAL_LEFS FLOW_PART_DIR} {
  if {[info exists ::env($name)]} {
    puts $handle [list set setting($name) $::env($name)]
  }
}
close $handle

# Slow-corner timing with 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set report $out_dir/timing_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report

# Setup is worst at the slow corner, so the worst over both corners is its own
sta::redirect_file_append_begin $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
sta::redirect_file_end

set_timing_derate -early 1.0
set_timing_derate -late 1.0
