# ============================================================================
# placed_views.tcl
# Setup repair and placed views of the top
# ============================================================================

# Detailed placement reloads the platform's wire values, so the top's own
# are set again before the repair, the views and the timing report.
source $::env(LAYER_PARASITICS_FILE)

# The first repair places some buffers of the stream ready nets in the
# fenced margin, and the legalizer then moves them down into the band, by
# the slices' height. Setup is therefore repaired again on the legal
# positions. The detailed placement step does not set the cells that are
# not to be used, so they are set again here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair settings that the place-and-route tool keeps in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

repair_timing -setup -setup_margin 0 -repair_tns 100
source $::env(FLOW_PART_DIR)/north_fence.tcl

detailed_placement
optimize_mirroring
utl::info FLW 151 "Placement violations after repair [check_placement -verbose]."

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source $::env(FLOW_COMMON_DIR)/placed_views.tcl
