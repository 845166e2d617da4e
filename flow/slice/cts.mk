# ============================================================================
# cts.mk
# Clock tree target of the slice
# ============================================================================

.PHONY: slice-cts

SLICE_CTS_DIR = $(FLOW_BUILD)/rxc_slice/cts

# The tree is built on the placed slice that slice-place leaves, and the
# stage's own hooks write the DEF and timing into the cts folder.
slice-cts: FLOW_LEVEL = rxc_slice
slice-cts: slice-place
	mkdir -p $(SLICE_CTS_DIR)
	cd $(FLOW_BUILD)/rxc_slice && timeout $(FLOW_TIMEOUT) taskset -c $(FLOW_CPUS) \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/slice/config.mk \
	  NUM_CORES=$(FLOW_THREADS) FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_SDC) WORK_HOME=$(FLOW_BUILD)/rxc_slice \
	  -o $(FLOW_BUILD)/rxc_slice/results/asap7/rxc_slice/base/1_2_yosys.v \
	  -o $(FLOW_BUILD)/rxc_slice/results/asap7/rxc_slice/base/1_2_yosys.sdc \
	  cts > $(SLICE_CTS_DIR)/cts.log 2>&1 || { tail -20 $(SLICE_CTS_DIR)/cts.log; exit 1; }
	grep -E "^(setup|hold) slack|^tns" $(SLICE_CTS_DIR)/timing.rpt

# Routing and finishing
include flow/slice/route.mk
