# ============================================================================
# flow.mk
# Place-and-route tool for the layout flow
# ============================================================================

# Layout stages
export OPENROAD_EXE ?= $(PNR)


# Timing repair after detailed routing, for the levels that set ROUTE_REPAIR
export ROUTE_REPAIR_TCL ?= $(abspath tools/hooks/route_repair.tcl)

# Setup and hold repair of the B0 ECO rounds
export ECO_REPAIR_TCL ?= $(abspath tools/hooks/eco_repair.tcl)

# Settings of the top's repairs, kept in the design from placement on
TOOL_SETTINGS_rxc_top ?= REPAIR_SETTINGS_TCL=$(abspath tools/hooks/repair_settings.tcl) ROUTE_REPAIR_ALL_GAINS=1 \
                         PORT_BUFFERS_SIZED=1
