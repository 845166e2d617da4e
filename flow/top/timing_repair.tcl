# ============================================================================
# timing_repair.tcl
# Setup repair of the top after placement buffering
# ============================================================================

# The long buses of the band leave the placement with chains of small
# buffers from the design repair. A setup repair right after it sizes and
# rebuilds them before detailed placement, so that the placed timing shows
# the buses rather than the buffering.
estimate_parasitics -placement

# Repair settings that the place-and-route tool keeps in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

repair_timing -setup -setup_margin 0 -repair_tns 100
source $::env(FLOW_PART_DIR)/north_fence.tcl
