# ============================================================================
# config.mk
# Layout settings of the top
# ============================================================================

export DESIGN_NAME      = rxc_top
export DESIGN_NICKNAME  = rxc_top
export PLATFORM         = asap7
export FLOW_PART        = top
export FLOW_PART_DIR    = $(FLOW_ROOT)/flow/top
export FLOW_COMMON_DIR  = $(FLOW_ROOT)/flow/common
export FLOW_LEVEL_BUILD = $(FLOW_BUILD)/rxc_top

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The slices are placed as the abstract and timing views of the routed
# slice, one view a corner
SLICE_VIEWS = $(FLOW_BUILD)/rxc_slice/final

export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rxc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rxc_slice_$(or $(VIEW_NAME),SS).lib
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/rxc_slice.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rxc_slice_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rxc_slice_FF.lib

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

include $(FLOW_BUILD)/rxc_top/outline.mk

export FOOTPRINT_TCL      = $(FLOW_PART_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_PART_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_PART_DIR)/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export TAP_DISTANCE       = 25

# The slices' keep-out is the rows' halo. The platform's 10 um would cover
# the link strips along the top of the band.
export MACRO_PLACE_HALO   = 2 2

export IO_PLACER_H        = M4 M6
export IO_PLACER_V        = M3 M5
export PLACE_PINS_ARGS    = -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The band's logic is spread thin, because the group merges' write buses
# need the tracks more than their cells need the rows. At 0.60 detailed
# routing left 110,532 violations under the merges.
export PLACE_DENSITY                 = 0.35
export LAYER_PARASITICS_FILE         = $(FLOW_PART_DIR)/parasitics.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_PART_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_PART_DIR)/release_regions.tcl
export POST_RESIZE_TCL               = $(FLOW_PART_DIR)/timing_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_PART_DIR)/placed_views.tcl
export LEVEL_FENCE_TCL               = $(FLOW_PART_DIR)/north_fence.tcl
export SCAN_DOMAINS                  = core_clk {20 10} reg_clk {30 1}

# The ports fix the top's chains at ten on core_clk and one on reg_clk,
# held to the slice's bound of 1,000 flops.
export SCAN_CHAIN_MAX                = 1000
export SCAN_SYNC_PATTERNS            = *sync*.stage*
export SCAN_ORDER_FILE               = $(FLOW_BUILD)/rxc_top/place/scan_order.tsv

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# As in the slice, the tree's own repair is skipped, and the post-tree hook
# reads the port budgets against the built tree and repairs setup and hold.
# The slices' clock pins are sinks with the insertion delay of their
# Liberty, which the tree builder balances against the top's flip-flops.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_PART_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_PART_DIR)/cts_post.tcl
# SLVT buffers, as in the slice, for the insertion budget
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 20
export TNS_END_PERCENT        = 100

# The top's long buses, port paths and reset nets are repaired once more on
# the extracted parasitics after detailed routing. A round that takes hold
# under the margin is undone, so the margin is 5 ps: at 10 ps the repair
# undid a round that brought setup from -42.5 to -16.5 ps because hold at
# the fast corner came to 8.4 ps.
export ROUTE_REPAIR           = 1
export ROUTE_HOLD_MARGIN      = 5

# Three rounds left the top 13.8 ps short, still gaining 2.7 ps a round
export ROUTE_REPAIR_ROUNDS    = 6

# The repair prices most nets quickly, with couplings to ground, and read
# -2.8 ps where the final extraction read -15.6 ps, so it aims 15 ps higher
export ROUTE_SETUP_MARGIN     = 15

# The test mode net reaches every clock gate's SE pin, and a repeater on
# it read 0.513 ns at sign-off where the repair, under the constant,
# saw no slew; it is repaired free of its case as scan enable is
export ROUTE_FREE_PORTS       = scan_en test_mode

# Repairs time the release of the resets as scan shift does
export REPAIR_SDC_TCL         = $(FLOW_PART_DIR)/repair_constraints.tcl

# As in the slice, every design repair keeps part of the limits in hand
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
