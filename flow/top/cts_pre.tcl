# ============================================================================
# cts_pre.tcl
# Clock wire layer and port buffers before CTS
# ============================================================================

# The trunk to the slices runs along the band on M6 and M7, above the
# slices' own layers.
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layers {M6 M7}

source $::env(FLOW_COMMON_DIR)/port_buffers.tcl
