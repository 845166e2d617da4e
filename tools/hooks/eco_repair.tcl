# ============================================================================
# eco_repair.tcl
# ECO setup and hold repair with the router's own options
# ============================================================================

# Sourced by eco/eco_round.tcl in place of its plain repair. The router's
# repair would else rebuild cones of logic, take out port buffers, copy
# registers, nudge the clock tree on near misses and place a crowded die
# again; the ECO allows none of these, so each is turned off here. Hold is
# repaired only where it misses its margin, because the router's hold
# repair else pads every end that meets hold narrowly.
set_opt_config -keep_logic 1 -keep_port_buffers 1 -copy_registers off

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap \
  -skip_last_gasp -skip_placing_again -copy_registers off
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_ADD_PCT) \
    -skip_placing_again
}
