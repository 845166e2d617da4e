# ============================================================================
# top_b0_repair.tcl
# B0 top repair with group merge 1's host budgets as flat
# ============================================================================

# The flat check resolves the port budgets as sign-off's timer does, from a
# register of group merge 0 whose clock shares little of the tree with
# group merge 1. Outputs of group merge 1 get 7.7 ps of reconvergence
# credit there, against 26 ps from the layout tool's reference inside group
# merge 1, and at B0 the flat check read -24.8 ps on host3_wdata[417] where
# this round's own timing read over +3.9 ps. Their repair aims 30 ps further.
set late_outputs [get_ports -filter "direction == output" {host2_* host3_*}]
set_output_delay {*}$::core_outside -max [expr {0.55 * $::core_period + 30.0}] $late_outputs

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -skip_vt_swap
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_ADD_PCT)
}
