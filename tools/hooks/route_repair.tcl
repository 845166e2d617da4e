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
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 3}]

# Where a level asks for it, a narrow miss at the end of the rounds also
# shortens late nets that go round and moves the clocks of late registers.
set gains {}
if {[info exists ::env(ROUTE_REPAIR_ALL_GAINS)] && $::env(ROUTE_REPAIR_ALL_GAINS) == 1} {
  set gains -all_gains
}
repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin {*}$gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports]

