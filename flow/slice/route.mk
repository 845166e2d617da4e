# ============================================================================
# route.mk
# Routing, finishing and abstract targets of the slice
# ============================================================================

.PHONY: slice-route slice-final slice-grt

# This file is read before the layout paths are set, and its targets are
# expanded at once, so it sets its own.
ROUTE_ROOT     := $(abspath .)
SLICE_BASE      = $(ROUTE_ROOT)/build/rxc_slice/results/asap7/rxc_slice/base
SLICE_ROUTE_DIR = $(ROUTE_ROOT)/build/rxc_slice/route
SLICE_FINAL_DIR = $(ROUTE_ROOT)/build/rxc_slice/final
SLICE_HOOKS     = $(ROUTE_ROOT)/flow/slice
ROUTE_THREADS  ?= 8
ROUTE_CPUS     ?= 0-7
ROUTE_TIMEOUT  ?= 90m

# Further flow settings for one run, given on the command line
ROUTE_EXTRA    ?=

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Passed on the command line, so that the placement stages, whose cache
# hashes the level's config.mk, are not rerun for a routing change.
#
# Setup is repaired with 15 ps in hand at global routing. A run without it
# ended 7.8 ps short on the parser inputs, whose paths also carry hold
# buffers.
GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(SLICE_HOOKS)/grt_pre.tcl \
               POST_GLOBAL_ROUTE_TCL=$(SLICE_HOOKS)/grt_post.tcl \
               SETUP_SLACK_MARGIN=15

DRT_SETTINGS = POST_DETAIL_ROUTE_TCL=$(SLICE_HOOKS)/drt_post.tcl \
               DETAILED_ROUTE_END_ITERATION=64

FINAL_SETTINGS = PRE_FINAL_REPORT_TCL=$(SLICE_HOOKS)/final_pre.tcl \
                 POST_FINAL_REPORT_TCL=$(SLICE_HOOKS)/final_post.tcl \
                 GDS_ALLOW_EMPTY='fake.*'

SLICE_ROUTE_MAKE = cd $(FLOW_BUILD)/rxc_slice && timeout $(ROUTE_TIMEOUT) taskset -c $(ROUTE_CPUS) \
  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_HOOKS)/config.mk \
  NUM_CORES=$(ROUTE_THREADS) FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_SDC) WORK_HOME=$(FLOW_BUILD)/rxc_slice \
  FLOW_LEVEL=rxc_slice $(GRT_SETTINGS) $(DRT_SETTINGS) $(FINAL_SETTINGS) $(ROUTE_EXTRA)

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Each stage restarts only when its database or its hooks are newer than
# its result, so a change is rerun from the stage that it touches.
$(SLICE_BASE)/4_cts.odb:
	$(MAKE) slice-cts

$(SLICE_BASE)/5_1_grt.odb: $(SLICE_BASE)/4_cts.odb $(SLICE_HOOKS)/grt_pre.tcl $(SLICE_HOOKS)/grt_post.tcl
	mkdir -p $(SLICE_ROUTE_DIR)
	$(SLICE_ROUTE_MAKE) do-5_1_grt > $(SLICE_ROUTE_DIR)/grt.log 2>&1 || { tail -20 $(SLICE_ROUTE_DIR)/grt.log; exit 1; }
	grep -E "^(setup|hold) slack|^tns" $(SLICE_ROUTE_DIR)/grt_timing.rpt

$(SLICE_BASE)/5_2_route.odb: $(SLICE_BASE)/5_1_grt.odb $(SLICE_HOOKS)/drt_post.tcl
	$(SLICE_ROUTE_MAKE) do-5_2_route > $(SLICE_ROUTE_DIR)/drt.log 2>&1 || { tail -20 $(SLICE_ROUTE_DIR)/drt.log; exit 1; }
	grep -E "^(violations|unrouted)" $(SLICE_ROUTE_DIR)/drt_summary.rpt 2>/dev/null || echo "no detailed route summary"

$(SLICE_BASE)/5_route.odb: $(SLICE_BASE)/5_2_route.odb
	$(SLICE_ROUTE_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc > $(SLICE_ROUTE_DIR)/fill.log 2>&1 || { tail -20 $(SLICE_ROUTE_DIR)/fill.log; exit 1; }

slice-grt: $(SLICE_BASE)/5_1_grt.odb

slice-route: $(SLICE_BASE)/5_route.odb

# ----------------------------------------------------------------------------
# Final report, stream-out and abstract
# ----------------------------------------------------------------------------

# Filler cells close every row. The platform has no metal fill rules, so
# the fill stage passes the routed database on unchanged.
$(SLICE_BASE)/6_final.odb: $(SLICE_BASE)/5_route.odb $(SLICE_HOOKS)/final_pre.tcl $(SLICE_HOOKS)/final_post.tcl
	mkdir -p $(SLICE_FINAL_DIR)
	$(SLICE_ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(SLICE_FINAL_DIR)/final.log 2>&1 || { tail -20 $(SLICE_FINAL_DIR)/final.log; exit 1; }
	grep -E "^(setup|hold) slack|^tns" $(SLICE_FINAL_DIR)/timing.rpt

# The fakeregfile macros have no layout, so the merge is told to leave
# them empty.
$(SLICE_FINAL_DIR)/rxc_slice.gds: $(SLICE_BASE)/6_final.odb
	$(SLICE_ROUTE_MAKE) do-gds > $(SLICE_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(SLICE_FINAL_DIR)/gds.log; exit 1; }
	cp $(SLICE_BASE)/6_final.def $(SLICE_FINAL_DIR)/rxc_slice.def
	cp $(SLICE_BASE)/6_final.gds $(SLICE_FINAL_DIR)/rxc_slice.gds

# One session a corner, from the final SDC without the driving cells, which
# name the slow library and would count the clock port's driver into every
# arc. The macros have a typical view only, which serves every corner.
SLICE_VIEW_CORNERS = SS:slow:WC TT:typical:TC FF:fast:BC

$(SLICE_FINAL_DIR)/rxc_slice.lef: $(SLICE_BASE)/6_final.odb
	sed '/^set_driving_cell/d' $(SLICE_BASE)/6_final.sdc > $(SLICE_BASE)/6_views.sdc
	for view in $(SLICE_VIEW_CORNERS); do \
	  name=$${view%%:*}; rest=$${view#*:}; corner=$${rest%%:*}; libs=$${rest#*:}; \
	  $(SLICE_ROUTE_MAKE) CORNERS=$$corner VIEW_NAME=$$name \
	    "$$(echo $$corner | tr a-z A-Z)_LIB_FILES=\$$($${libs}_NLDM_LIB_FILES) \$$(ADDITIONAL_LIBS)" \
	    RUN_SCRIPT=$(SLICE_HOOKS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$name run \
	    > $(SLICE_FINAL_DIR)/abstract_$$name.log 2>&1 || { tail -20 $(SLICE_FINAL_DIR)/abstract_$$name.log; exit 1; }; \
	done
	rm -f $(SLICE_BASE)/6_views.sdc

slice-final: $(SLICE_FINAL_DIR)/rxc_slice.gds $(SLICE_FINAL_DIR)/rxc_slice.lef
