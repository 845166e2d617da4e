# ============================================================================
# parasitics.tcl
# Wire estimates of the top before routing
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's signal estimate (32 ohm/um) is that of the lower layers,
# where the slices' short nets run. The top's signal nets are mostly long
# buses across the band and over the slices, which route on M6 and M7 (12
# ohm/um, similar capacitance), so its estimate takes those two layers.
# Short nets change little, since their delay is set by capacitance.
set_wire_rc -signal -layers {M6 M7}
