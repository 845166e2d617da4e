# ============================================================================
# route_repair.tcl
# Timing repair on the routed layout, with the router's own command
# ============================================================================

# Sourced by flow/common/drt_post.tcl after detailed routing where a level
# sets ROUTE_REPAIR. The constraints are read again against the built
# tree, so that the port delays count from the mean clock arrival, and
# each round of repair is extracted, routed and extracted again; a round
# that makes timing worse is undone.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
