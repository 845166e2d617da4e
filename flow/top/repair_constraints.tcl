# ============================================================================
# repair_constraints.tcl
# Reset release as scan shift times it
# ============================================================================

# In scan shift the reset synchronizers are bypassed and each reset pin is
# an input of its clock, whose release is timed at every clear pin that it
# reaches. The function constraints leave the reset pins unclocked and
# their hold false, and the flow repairs in function only, so the release
# is timed here as scan shift times it. Without it the release of reg_rst_n
# missed removal by 11.9 ps at the fast corner.
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside  -min 0 [get_ports reg_rst_n]
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]

# The slices' Liberty models read the hold of the parser inputs about 4 ps
# higher than the flat paths through the slices do, and the repair's
# extraction about 5 ps higher than sign-off's, so the repair sees the
# parser streams arrive 8 ps early. The flat check read -3.5 ps at the
# fast corner where the top's sign-off read +0.5 ps.
set_input_delay {*}$core_outside -min -8 [get_ports -filter "direction == input" rx*]
