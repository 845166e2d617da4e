# ============================================================================
# abstract.tcl
# Abstract LEF and one corner's timing view
# ============================================================================

# Only the corner named in CORNERS is loaded, so that its view takes its
# own clock-to-output and not the slow one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc

set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  utl::warn FLW 173 "No extracted parasitics; the view is timed from the global routes."
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# The model would otherwise count the source latency into every arc
set_clock_latency -source 0 [all_clocks]

set out_dir $::env(FLOW_LEVEL_BUILD)/final
write_timing_model -scene $corner $out_dir/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if {$::env(VIEW_NAME) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
