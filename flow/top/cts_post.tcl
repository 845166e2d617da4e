# ============================================================================
# cts_post.tcl
# Port budgets and repair of the top after CTS
# ============================================================================

source $::env(FLOW_COMMON_DIR)/cts_repair.tcl
