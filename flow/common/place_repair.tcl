# ============================================================================
# place_repair.tcl
# Setup repair after detailed placement
# ============================================================================

# Runs while the constraints' derates are still set, before the placed
# views reset them, so that the repair sees the slack that they report.
# The detailed placement step does not set the cells that are not to be
# used, so they are set again here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize again
detailed_placement
optimize_mirroring
utl::info FLW 150 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
source $::env(FLOW_COMMON_DIR)/placed_views.tcl
