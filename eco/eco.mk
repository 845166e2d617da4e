# ============================================================================
# eco.mk
# B0 stepping: margin of A0 and the timing ECO
# ============================================================================

.PHONY: b0-margin

ECO_BUILD    := build/eco
ECO_EXE      ?= $(OPENROAD_EXE)
ECO_THREADS  ?= 3
ECO_CPUS     ?= 12-14
ECO_TIMEOUT  ?= 4h
ECO_PERIOD   ?= 666.67

# ----------------------------------------------------------------------------
# Routed A0 databases
# ----------------------------------------------------------------------------

# A0_SNAPSHOT names a copy of both routed levels, each with its flow
# results in base/ and its views in final/, in place of the build folder.
A0_SNAPSHOT    ?=
A0_SLICE_BASE  ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_slice/base,build/rxc_slice/results/asap7/rxc_slice/base)
A0_SLICE_FINAL ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_slice/final,build/rxc_slice/final)
A0_TOP_BASE    ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_top/base,build/rxc_top/results/asap7/rxc_top/base)
A0_TOP_FINAL   ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_top/final,build/rxc_top/final)

# ----------------------------------------------------------------------------
# Margin of A0 at the B0 period
# ----------------------------------------------------------------------------

# Setup of each routed A0 level at SS with its extracted parasitics, in
# both modes. The top sees the slices through their SS timing view.
MARGIN_DIR   = $(ECO_BUILD)/margin
MARGIN_MODES ?= func shift

margin_libs_rxc_slice = $(call timing_slice_libs,SS)
margin_libs_rxc_top   = $(call timing_cells,SS) $(A0_SLICE_FINAL)/rxc_slice_SS.lib

# One session: $(1) level, $(2) base folder, $(3) mode
margin_step = MARGIN_LEVEL=$(1) MARGIN_MODE=$(3) MARGIN_DB=$(2)/6_final.odb MARGIN_SPEF=$(2)/6_final.spef \
	  MARGIN_SDC=constraints/$(1)_$(3).sdc MARGIN_LIBS="$(margin_libs_$(1))" MARGIN_PERIOD=$(ECO_PERIOD) \
	  MARGIN_REPORT=$(MARGIN_DIR)/$(1)_$(3).rpt \
	  timeout $(ECO_TIMEOUT) taskset -c $(ECO_CPUS) $(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) \
	  scripts/b0_margin.tcl > $(MARGIN_DIR)/$(1)_$(3).log 2>&1 || status=1; \
	  grep -E "^(b0_margin|FAIL)" $(MARGIN_DIR)/$(1)_$(3).log || \
	  { tail -5 $(MARGIN_DIR)/$(1)_$(3).log; echo "FAIL b0_margin $(1) $(3): no result"; status=1; };

b0-margin:
	@$(call timing_inputs,$(A0_SLICE_BASE)/6_final.odb $(A0_SLICE_BASE)/6_final.spef \
	  $(A0_TOP_BASE)/6_final.odb $(A0_TOP_BASE)/6_final.spef $(A0_SLICE_FINAL)/rxc_slice_SS.lib)
	@mkdir -p $(MARGIN_DIR)
	@status=0; \
	$(foreach mode,$(MARGIN_MODES),$(call margin_step,rxc_slice,$(A0_SLICE_BASE),$(mode))) \
	$(foreach mode,$(MARGIN_MODES),$(call margin_step,rxc_top,$(A0_TOP_BASE),$(mode))) \
	exit $$status
