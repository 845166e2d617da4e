# ============================================================================
# config.mk
# Layout settings of the slice
# ============================================================================

export DESIGN_NAME      = rxc_slice
export DESIGN_NICKNAME  = rxc_slice
export PLATFORM         = asap7
export FLOW_PART        = slice
export FLOW_PART_DIR    = $(FLOW_ROOT)/flow/slice
export FLOW_COMMON_DIR  = $(FLOW_ROOT)/flow/common
export FLOW_LEVEL_BUILD = $(FLOW_BUILD)/rxc_slice

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform maps flops to DFFHQx4, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

include $(FLOW_BUILD)/rxc_slice/outline.mk

export FOOTPRINT_TCL      = $(FLOW_PART_DIR)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_PART_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_PART_DIR)/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export TAP_DISTANCE       = 25

# Pins are placed after the first global placement, on the edges that the
# floorplan gives them
export IO_PLACER_H        = M4
export IO_PLACER_V        = M3 M5
export PLACE_PINS_ARGS    = -corner_avoidance 1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.68
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_PART_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_COMMON_DIR)/release_bands.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_COMMON_DIR)/place_repair.tcl
export SCAN_DOMAINS                  = core_clk {0 20}
export SCAN_CHAIN_MAX                = 1000
export SCAN_SYNC_PATTERNS            = *sync*.stage*
export SCAN_ORDER_STYLE              = columns
export SCAN_ORDER_FILE               = $(FLOW_BUILD)/rxc_slice/place/scan_order.tsv

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's own repair is skipped, because the port budgets count from the
# mean clock arrival, which the constraints can only take once the tree is
# built. The post-tree hook reads them again and repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_PART_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_PART_DIR)/cts_post.tcl

# The tree builder spends skew on setup unless a limit bounds it, and
# sign-off holds the registers on port paths to 30 ps of the mean arrival.
# The tree is built of SLVT buffers to keep within the insertion budget
# (Timing Budgets, section 5): RVT ones gave 325 ps at SS, SLVT ones 234 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 20
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Limits and repair after routing
# ----------------------------------------------------------------------------

# Every design repair keeps 15% of the slew limit and 10% of the load
# limit in hand for the wires and buffers that later steps add.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10

# Setup, hold and limits are repaired once more on the extracted routes.
# Hold keeps 10 ps, because the slice's hold reads 4 to 6 ps worse in the
# flat timing of the top than alone.
export ROUTE_REPAIR           = 1
export ROUTE_HOLD_MARGIN      = 10

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
