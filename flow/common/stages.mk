# ============================================================================
# stages.mk
# Clock tree, routing and finishing stages of both levels
# ============================================================================

STAGE_ROOT     := $(abspath .)
STAGE_COMMON    = $(STAGE_ROOT)/flow/common
ROUTE_THREADS  ?= 8
ROUTE_CPUS     ?= 0-7
ROUTE_TIMEOUT  ?= 90m

# Further flow settings for one run, given on the command line
ROUTE_EXTRA    ?=

# Corners of the timing views: name, corner, library list
VIEW_CORNERS    = SS:slow:WC TT:typical:TC FF:fast:BC

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Passed on the command line, so that the placement stages, whose cache
# hashes each level's config.mk, are not rerun for a routing change.
#
# Setup is repaired with 15 ps in hand at global routing. A slice run
# without it ended 7.8 ps short on the parser inputs, whose paths also carry
# hold buffers.
GRT_SETTINGS   = POST_GLOBAL_ROUTE_TCL=$(STAGE_COMMON)/grt_post.tcl \
                 SETUP_SLACK_MARGIN=15

DRT_SETTINGS   = POST_DETAIL_ROUTE_TCL=$(STAGE_COMMON)/drt_post.tcl \
                 DETAILED_ROUTE_END_ITERATION=64

# The fakeregfile macros have no layout, so the merge leaves them empty.
FINAL_SETTINGS = PRE_FINAL_REPORT_TCL=$(STAGE_COMMON)/final_pre.tcl \
                 POST_FINAL_REPORT_TCL=$(STAGE_COMMON)/final_post.tcl \
                 GDS_ALLOW_EMPTY='fake.*'

# The top's hot spots lie in the gcells along the slices' south edges, which
# the slices' obstructions fill but for the openings at their pins, so that
# every pin there counts against almost no capacity. Global routing goes on
# with them, and detailed routing, which uses the openings, decides.
#
# Detailed routing of the top stops after twelve iterations, since at this
# density each takes about a minute and a half; what it leaves is counted by
# the flow gate.
top_ROUTE_SETTINGS = GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose' \
                     DETAILED_ROUTE_END_ITERATION=12

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(1) part (slice or top), $(2) level, $(3) netlist, $(4) SDC. Each stage
# restarts when its database or its hooks are newer than its result, and
# the stages before it come from the placement target of the level.
define level_stages

$(1)_BASE      = $$(FLOW_BUILD)/$(2)/results/asap7/$(2)/base
$(1)_HOOKS     = $$(STAGE_ROOT)/flow/$(1)
$(1)_CTS_DIR   = $$(FLOW_BUILD)/$(2)/cts
$(1)_ROUTE_DIR = $$(FLOW_BUILD)/$(2)/route
$(1)_FINAL_DIR = $$(FLOW_BUILD)/$(2)/final

$(1)_FLOW_MAKE = $$(MAKE) -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$($(1)_HOOKS)/config.mk \
  FLOW_NETLIST=$(3) FLOW_SDC=$(4) WORK_HOME=$$(FLOW_BUILD)/$(2) FLOW_LEVEL=$(2) $$(TOOL_SETTINGS_$(2)) \
  -o $$($(1)_BASE)/1_2_yosys.v -o $$($(1)_BASE)/1_2_yosys.sdc

$(1)_ROUTE_MAKE = cd $$(FLOW_BUILD)/$(2) && timeout $$(ROUTE_TIMEOUT) taskset -c $$(ROUTE_CPUS) \
  $$($(1)_FLOW_MAKE) NUM_CORES=$$(ROUTE_THREADS) \
  PRE_GLOBAL_ROUTE_TCL=$$($(1)_HOOKS)/grt_pre.tcl $$(GRT_SETTINGS) $$(DRT_SETTINGS) $$(FINAL_SETTINGS) \
  $$($(1)_ROUTE_SETTINGS) $$(ROUTE_EXTRA)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-gds $(1)-final

# Clock tree, on the placed level that the placement target leaves. The
# placement target checks the hash of its inputs and rewrites 3_place.odb
# only when they changed, and every later stage goes by that file's date.
$(1)-cts: $(1)-place
	$$(MAKE) $$($(1)_BASE)/4_cts.odb

$$($(1)_BASE)/3_place.odb:
	$$(MAKE) $(1)-place

$$($(1)_BASE)/4_cts.odb: $$($(1)_BASE)/3_place.odb
	mkdir -p $$($(1)_CTS_DIR)
	cd $$(FLOW_BUILD)/$(2) && timeout $$(FLOW_TIMEOUT) taskset -c $$(FLOW_CPUS) \
	  $$($(1)_FLOW_MAKE) NUM_CORES=$$(FLOW_THREADS) cts > $$($(1)_CTS_DIR)/cts.log 2>&1 || \
	  { tail -20 $$($(1)_CTS_DIR)/cts.log; exit 1; }
	grep -E "^(setup|hold) slack|^tns" $$($(1)_CTS_DIR)/timing.rpt

# Global and detailed routing
$$($(1)_BASE)/5_1_grt.odb: $$($(1)_BASE)/4_cts.odb $$($(1)_HOOKS)/grt_pre.tcl $$(STAGE_COMMON)/grt_post.tcl
	mkdir -p $$($(1)_ROUTE_DIR)
	$$($(1)_ROUTE_MAKE) do-5_1_grt > $$($(1)_ROUTE_DIR)/grt.log 2>&1 || { tail -20 $$($(1)_ROUTE_DIR)/grt.log; exit 1; }
	grep -E "^(setup|hold) slack|^tns" $$($(1)_ROUTE_DIR)/grt_timing.rpt

$$($(1)_BASE)/5_2_route.odb: $$($(1)_BASE)/5_1_grt.odb $$(STAGE_COMMON)/drt_post.tcl
	rm -f $$@
	$$($(1)_ROUTE_MAKE) do-5_2_route > $$($(1)_ROUTE_DIR)/drt.log 2>&1 || \
	  { tail -5 $$($(1)_ROUTE_DIR)/drt.log; echo "detailed routing of $(2) left opens"; test -s $$@ || exit 1; }
	grep -E "^(violations|unrouted)" $$($(1)_ROUTE_DIR)/drt_summary.rpt 2>/dev/null || echo "no detailed route summary"

$$($(1)_BASE)/5_route.odb: $$($(1)_BASE)/5_2_route.odb
	$$($(1)_ROUTE_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc > $$($(1)_ROUTE_DIR)/fill.log 2>&1 || \
	  { tail -20 $$($(1)_ROUTE_DIR)/fill.log; exit 1; }

$(1)-grt: $(1)-place
	$$(MAKE) $$($(1)_BASE)/5_1_grt.odb

$(1)-route: $(1)-place
	$$(MAKE) $$($(1)_BASE)/5_route.odb

# Final report and stream-out. Filler cells close every row, and the
# platform has no metal fill rules, so the fill stage passes the routed
# database on unchanged.
#
# Extraction refuses a layout with shorts, and the report then stops after
# it has written the final database. The GDS and the views are still made
# from that database, with the report's failure printed, because the flow
# gate and sign-off judge the layout.
$$($(1)_BASE)/6_final.odb: $$($(1)_BASE)/5_route.odb $$(STAGE_COMMON)/final_pre.tcl $$(STAGE_COMMON)/final_post.tcl
	mkdir -p $$($(1)_FINAL_DIR)
	rm -f $$@ $$($(1)_BASE)/6_final.spef $$($(1)_FINAL_DIR)/timing.rpt
	$$($(1)_ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc > $$($(1)_FINAL_DIR)/fill.log 2>&1 || \
	  { tail -20 $$($(1)_FINAL_DIR)/fill.log; exit 1; }
	$$($(1)_ROUTE_MAKE) do-6_report > $$($(1)_FINAL_DIR)/final.log 2>&1 || \
	  { grep -E "ERROR" $$($(1)_FINAL_DIR)/final.log | tail -3; echo "final report of $(2) failed; no extracted parasitics"; \
	    test -s $$@ || exit 1; }
	grep -E "^(setup|hold) slack|^tns" $$($(1)_FINAL_DIR)/timing.rpt || true

$$($(1)_FINAL_DIR)/$(2).gds: $$($(1)_BASE)/6_final.odb
	$$($(1)_ROUTE_MAKE) do-gds > $$($(1)_FINAL_DIR)/gds.log 2>&1 || { tail -20 $$($(1)_FINAL_DIR)/gds.log; exit 1; }
	cp $$($(1)_BASE)/6_final.def $$($(1)_FINAL_DIR)/$(2).def
	cp $$($(1)_BASE)/6_final.gds $$($(1)_FINAL_DIR)/$(2).gds

$(1)-gds: $(1)-place
	$$(MAKE) $$($(1)_FINAL_DIR)/$(2).gds

# Abstract and timing views, one session a corner, from the final SDC
# without the driving cells, which name the slow library and would count
# the clock port's driver into every arc. The macros have a typical view
# only, which serves every corner. The abstract's obstructions cover the
# pins too, so openings are cut around them for the parent's router.
$$($(1)_FINAL_DIR)/$(2).lef: $$($(1)_BASE)/6_final.odb $$(STAGE_COMMON)/abstract.tcl $$(STAGE_COMMON)/abstract_pins.py
	sed '/^set_driving_cell/d' $$($(1)_BASE)/6_final.sdc > $$($(1)_BASE)/6_views.sdc
	for view in $$(VIEW_CORNERS); do \
	  name=$$$${view%%:*}; rest=$$$${view#*:}; corner=$$$${rest%%:*}; libs=$$$${rest#*:}; \
	  $$($(1)_ROUTE_MAKE) CORNERS=$$$$corner VIEW_NAME=$$$$name \
	    "$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES=\$$$$($$$${libs}_NLDM_LIB_FILES) \$$$$(ADDITIONAL_LIBS)" \
	    RUN_SCRIPT=$$(STAGE_COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$name run \
	    > $$($(1)_FINAL_DIR)/abstract_$$$$name.log 2>&1 || { tail -20 $$($(1)_FINAL_DIR)/abstract_$$$$name.log; exit 1; }; \
	done
	rm -f $$($(1)_BASE)/6_views.sdc
	python3 $$(STAGE_COMMON)/abstract_pins.py $$($(1)_FINAL_DIR)/$(2).lef

$(1)-final: $(1)-gds
	$$(MAKE) $$($(1)_FINAL_DIR)/$(2).lef

endef

$(eval $(call level_stages,slice,rxc_slice,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call level_stages,top,rxc_top,$(TOP_NETLIST),$(TOP_SDC)))
