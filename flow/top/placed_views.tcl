# ============================================================================
# placed_views.tcl
# Placed views of the top with its own wire estimates
# ============================================================================

# Detailed placement reloads the platform's wire values, so the top's own
# are set again before the views and the timing report.
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_COMMON_DIR)/placed_views.tcl
