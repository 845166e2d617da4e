# ============================================================================
# flow.mk
# Layout targets of the slice and the top
# ============================================================================

-include tools/flow.mk

.PHONY: slice-place top-place check-floorplan check-floorplan-bad

FLOW_ROOT     := $(abspath .)
FLOW_BUILD    := $(FLOW_ROOT)/build
FLOW_THREADS  ?= 4
FLOW_CPUS     ?= 0-3
FLOW_TIMEOUT  ?= 3h
LAYOUT_VIEWER ?= openroad

export FLOW_ROOT FLOW_BUILD

# Technology LEF whose minimum spacings size the pin openings of a block's
# abstract (flow/common/abstract_pins.py)
ABSTRACT_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
export ABSTRACT_TECH_LEF

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A netlist and SDC are taken from the synthesis folder of each level; the
# SDC falls back to the constraints folder when synthesis has not copied one.
SLICE_NETLIST ?= $(FLOW_BUILD)/rxc_slice/synth/rxc_slice.v
SLICE_SDC     ?= $(firstword $(wildcard $(FLOW_BUILD)/rxc_slice/synth/rxc_slice.sdc) $(FLOW_ROOT)/constraints/rxc_slice_func.sdc)
TOP_NETLIST   ?= $(FLOW_BUILD)/rxc_top/synth/rxc_top.v
TOP_SDC       ?= $(firstword $(wildcard $(FLOW_BUILD)/rxc_top/synth/rxc_top.sdc) $(FLOW_ROOT)/constraints/rxc_top_func.sdc)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(1) level, $(2) netlist, $(3) SDC. The stage cache compares a hash of each
# stage's inputs with the one stored beside its results and removes the
# results from the first stage that changed, so that make's dates, which a
# fresh checkout resets, decide nothing.
define run_level
	mkdir -p $(FLOW_BUILD)/$(1)/place
	test -s $(2) || { echo "missing netlist $(2)"; exit 1; }
	test -s $(3) || { echo "missing SDC $(3)"; exit 1; }
	tclsh $(FLOW_ROOT)/flow/common/outline.tcl $(1) $(2) > $(FLOW_BUILD)/$(1)/outline.mk.new
	cmp -s $(FLOW_BUILD)/$(1)/outline.mk.new $(FLOW_BUILD)/$(1)/outline.mk || mv $(FLOW_BUILD)/$(1)/outline.mk.new $(FLOW_BUILD)/$(1)/outline.mk
	bash $(FLOW_ROOT)/flow/common/stage_cache.sh check $(1) $(2) $(3)
	cd $(FLOW_BUILD)/$(1) && timeout $(FLOW_TIMEOUT) taskset -c $(FLOW_CPUS) \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(subst rxc_,,$(1))/config.mk \
	  NUM_CORES=$(FLOW_THREADS) FLOW_NETLIST=$(2) FLOW_SDC=$(3) WORK_HOME=$(FLOW_BUILD)/$(1) $(TOOL_SETTINGS_$(1)) \
	  -o $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc \
	  place
	bash $(FLOW_ROOT)/flow/common/stage_cache.sh store $(1) $(2) $(3)
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) $(LAYOUT_VIEWER) -exit -no_init \
	  $(FLOW_ROOT)/flow/common/picture.tcl > $(FLOW_BUILD)/$(1)/place/picture.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/$(1)/place/picture.log; exit 1; }
	grep -E "^(worst slack|tns)" $(FLOW_BUILD)/$(1)/place/timing_slow.rpt
endef

export FLOW_LEVEL

# The synthesized netlists come from the synthesis rules, unless a netlist is
# named on the command line
SLICE_SYNTH = $(if $(filter $(FLOW_BUILD)/rxc_slice/synth/rxc_slice.v,$(SLICE_NETLIST)),synth-slice)
TOP_SYNTH   = $(if $(filter $(FLOW_BUILD)/rxc_top/synth/rxc_top.v,$(TOP_NETLIST)),synth-top)

slice-place: FLOW_LEVEL = rxc_slice
slice-place: $(SLICE_SYNTH)
	$(call run_level,rxc_slice,$(SLICE_NETLIST),$(SLICE_SDC))

top-place: FLOW_LEVEL = rxc_top
top-place: slice-final $(TOP_SYNTH)
	$(call run_level,rxc_top,$(TOP_NETLIST),$(TOP_SDC))

# Clock tree, routing and finishing of both levels
include flow/common/stages.mk

# Pictures of the routed levels, drawn from their final DEF
.PHONY: pictures

# The routed slice, and the routed top after its closing ECO (eco/eco.mk)
pictures:
	for pair in rxc_slice:$(FLOW_BUILD)/rxc_slice/final rxc_top:$(A0_CLOSE_BUILD)/rxc_top/final; do \
	  level=$${pair%%:*}; final=$${pair#*:}; \
	  test -s $$final/$$level.def || { echo "no final DEF of $$level in $$final"; exit 1; }; \
	  cd $(FLOW_BUILD)/$$level && FLOW_LEVEL=$$level PICTURE_DEF=$$final/$$level.def \
	    PICTURE_PNG=$$final/$$level.png QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) \
	    $(LAYOUT_VIEWER) -exit -no_init $(FLOW_ROOT)/flow/common/picture.tcl > $$final/picture.log 2>&1 || \
	    { tail -20 $$final/picture.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check-floorplan:
	@status=0; for level in rxc_slice rxc_top; do \
	  place=$(FLOW_BUILD)/$$level/place; \
	  if [ ! -s $$place/$$level.def ]; then echo "FAIL $$level: no placed DEF in $$place"; status=1; continue; fi; \
	  CHECK_LEVEL=$$level CHECK_DEF=$$place/$$level.def CHECK_SETTINGS=$$place/settings.tcl \
	    CHECK_SCAN_ORDER=$$place/scan_order.tsv CHECK_PENDING=$(FLOW_ROOT)/signoff/pending \
	    $(OPENROAD_EXE) -exit -no_init \
	    $(FLOW_ROOT)/scripts/check_floorplan.tcl > $$place/check_floorplan.log 2>&1 || status=1; \
	  grep -E "^(PASS|OPEN|FAIL|INFO|FLOORPLAN)" $$place/check_floorplan.log; \
	done; exit $$status

# The bad case holds a pin on the wrong edge and a macro that is not
# mirrored, and the check must name both.
BAD_CASE = $(FLOW_ROOT)/tests/cases/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/flow
	@CHECK_LEVEL=rxc_slice CHECK_DEF=$(BAD_CASE)/rxc_slice.def CHECK_SETTINGS=$(BAD_CASE)/settings.tcl \
	  CHECK_SCAN_ORDER=$(BAD_CASE)/scan_order.tsv $(OPENROAD_EXE) -exit -no_init \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/flow/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(FLOW_BUILD)/flow/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pins: .*in_tdata\[0\] on south" $(FLOW_BUILD)/flow/check_floorplan_bad.log && \
	   grep -q "^FAIL macro_orientation" $(FLOW_BUILD)/flow/check_floorplan_bad.log; then \
	  echo "PASS: the floorplan check failed the bad case on its pin and its macro"; \
	else echo "FAIL: the floorplan check did not fail the bad case as it must"; exit 1; fi

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------

# Holds each level's last stage to placement, supplies, constraints and
# slack; a miss passes only where signoff/pending lists it
FLOW_GATE_STAGE ?= place

.PHONY: check-flow check-flow-slice check-flow-top

check-flow: check-flow-slice check-flow-top

check-flow-slice: FLOW_LEVEL = rxc_slice
check-flow-slice:
	$(call run_gate,rxc_slice,$(SLICE_NETLIST),$(SLICE_SDC))

check-flow-top: FLOW_LEVEL = rxc_top
check-flow-top:
	$(call run_gate,rxc_top,$(TOP_NETLIST),$(TOP_SDC))

# The routed slice is judged on its final database, whose supplies the
# final report connects, with the router's marker count
.PHONY: check-flow-slice-route check-flow-top-route

check-flow-slice-route: FLOW_LEVEL = rxc_slice
check-flow-slice-route: FLOW_GATE_STAGE = route
check-flow-slice-route: FLOW_GATE_DB = 6_final
check-flow-slice-route:
	$(call run_gate,rxc_slice,$(SLICE_NETLIST),$(SLICE_SDC))

check-flow-top-route: FLOW_LEVEL = rxc_top
check-flow-top-route: FLOW_GATE_STAGE = route
check-flow-top-route: FLOW_GATE_DB = 6_final
check-flow-top-route:
	$(call run_gate,rxc_top,$(TOP_NETLIST),$(TOP_SDC))

FLOW_GATE_DB ?= 3_place

define run_gate
	cd $(FLOW_BUILD)/$(1) && CHECK_LEVEL=$(1) CHECK_STAGE=$(FLOW_GATE_STAGE) \
	  CHECK_DRC_COUNT=$$(awk '/^violations/ {print $$2}' $(FLOW_BUILD)/$(1)/route/drt_summary.rpt 2>/dev/null) \
	  CHECK_PENDING=$(FLOW_ROOT)/signoff/pending CHECK_ODB=$(FLOW_GATE_DB).odb CHECK_SDC=$(FLOW_GATE_DB).sdc \
	  timeout 30m taskset -c $(FLOW_CPUS) \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(subst rxc_,,$(1))/config.mk \
	  NUM_CORES=$(FLOW_THREADS) FLOW_NETLIST=$(2) FLOW_SDC=$(3) WORK_HOME=$(FLOW_BUILD)/$(1) \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_flow.tcl run > $(FLOW_BUILD)/$(1)/check_flow_$(FLOW_GATE_STAGE).log 2>&1; \
	status=$$?; grep -E "^(PASS|OPEN|FAIL|INFO|FLOW CHECK)" $(FLOW_BUILD)/$(1)/check_flow_$(FLOW_GATE_STAGE).log; \
	grep -q "^FLOW CHECK PASS" $(FLOW_BUILD)/$(1)/check_flow_$(FLOW_GATE_STAGE).log && [ $$status -eq 0 ]
endef
