# ============================================================================
# checks_sim.mk
# Simulator options of the project's own checks
# ============================================================================

# Run: $(1) file list, $(2) top module, $(3) more options
sim_check_run    = $(SIM) -f $(1) --top $(2) --threads 1 $(3)

# Gate-level runs with the kit's cell models take no specify blocks
SIM_CHECK_GATES  := -nospecify

# Parameter of the top module, and a macro definition
sim_check_param  = -G $(1)=$(2)
sim_check_define = +define+$(1)
