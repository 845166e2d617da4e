# ============================================================================
# route_repair.tcl
# Timing repair on the routed layout, with the router's own command
# ============================================================================

# Sourced by flow/common/drt_post.tcl after detailed routing where a level
# sets ROUTE_REPAIR, once the constraints are read against the built tree.
# Each round of repair is extracted, routed and extracted again, and a
# round that makes timing worse is undone. Nets under case analysis, such
# as scan enable, are repaired for their limits too.
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 5}]
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports]

