# ============================================================================
# synth.mk
# Synthesis rules of the slice and the top
# ============================================================================

.PHONY: synth synth-slice synth-top synth-slice-lanes4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT       ?= RVT LVT
SYNTH_STD_LIBS := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS      := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
                  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib \
                  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# The slice's slow view, once its layout has written one
SLICE_SLOW_LIB ?= build/rxc_slice/final/rxc_slice_SS.lib

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= 4-7
SYNTH_LIMIT   ?= 3600
SYNTH_RUN      = timeout $(SYNTH_LIMIT) taskset -c $(SYNTH_CPUS) $(SYNTH) tools/synth.tcl

SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL   := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/rxc_slice.sv

synth: synth-slice synth-top
synth-slice: build/rxc_slice/synth/rxc_slice.v
synth-top: build/rxc_top/synth/rxc_top.v
synth-slice-lanes4: build/synth/rxc_slice_lanes4/rxc_slice.v

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

build/rxc_slice/synth/rxc_slice.v: $(SLICE_RTL) constraints/rxc_slice_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	rm -f $(@D)/rxc_slice.*
	SYNTH_TOP=rxc_slice SYNTH_OUT_DIR=$(@D) SYNTH_SDC=constraints/rxc_slice_func.sdc \
	SYNTH_FILES="$(SLICE_RTL)" SYNTH_STD_LIBS="$(SYNTH_STD_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/rxc_slice.log 2>&1
	cp constraints/rxc_slice_func.sdc $(@D)/rxc_slice.sdc

# The lower end of the sizing range, for the cell count only
build/synth/rxc_slice_lanes4/rxc_slice.v: $(SLICE_RTL) constraints/rxc_slice_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	rm -f $(@D)/rxc_slice.*
	SYNTH_TOP=rxc_slice SYNTH_OUT_DIR=$(@D) SYNTH_SDC=constraints/rxc_slice_func.sdc \
	SYNTH_FILES="$(SLICE_RTL)" SYNTH_STD_LIBS="$(SYNTH_STD_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_PARAMETERS="LANES=4" SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/rxc_slice.log 2>&1

# ----------------------------------------------------------------------------
# Top, with the slice as a black box
# ----------------------------------------------------------------------------

build/rxc_top/synth/rxc_top.v: $(TOP_RTL) constraints/rxc_top_func.sdc tools/synth.tcl $(wildcard $(SLICE_SLOW_LIB))
	mkdir -p $(@D)
	rm -f $(@D)/rxc_top.*
	SYNTH_TOP=rxc_top SYNTH_OUT_DIR=$(@D) SYNTH_SDC=constraints/rxc_top_func.sdc \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_STD_LIBS="$(SYNTH_STD_LIBS)" SYNTH_MACRO_LIBS="$(wildcard $(SLICE_SLOW_LIB))" \
	SYNTH_BLACKBOX=rxc_slice SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/rxc_top.log 2>&1
	cp constraints/rxc_top_func.sdc $(@D)/rxc_top.sdc
