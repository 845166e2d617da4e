# ============================================================================
# eqcheck.mk
# Equivalence of each level's netlists against the RTL
# ============================================================================

.PHONY: eq eq-slice-synth eq-slice eq-slice-final eq-top-synth eq-top eq-top-final

eq: eq-slice-synth eq-slice eq-slice-final eq-top-synth eq-top eq-top-final

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

EQ_CPUS    ?= 8-11
EQ_THREADS ?= 4
EQ_BUDGET  ?= 900

# The layout adds SLVT cells in repair, so the placed netlists need all three.
EQ_VT       ?= RVT LVT SLVT
EQ_STD_LIBS  = $(foreach vt,$(EQ_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

EQ_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
EQ_CELL_LEFS  = $(EQ_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(EQ_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
EQ_SRAM_LEFS  = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256,$(EQ_LEF_DIR)/$(macro).lef)
EQ_SLICE_LEF ?= build/rxc_slice/final/rxc_slice.lef

EQ_CHECK = EQ_CPUS=$(EQ_CPUS) EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=$(EQ_BUDGET) \
           SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" bash tools/eqcheck/check.sh

# Netlist of a layout's DEF, with a copy that lacks the scan outputs.
# $(1) check name, $(2) level, $(3) LEF files, $(4) RTL files, $(5) DEF
define layout_netlist
	@test -s $(5) || { echo "FAIL eq-$(1): no DEF $(5)"; exit 1; }
	@for file in $(4); do \
	  if [ $$file -nt $(5) ]; then echo "note: $$file is newer than $(5)"; break; fi; \
	done
	@mkdir -p build/eq/$(1)
	@EQ_LEFS="$(3)" EQ_DEF=$(5) EQ_NETLIST=build/eq/$(1)/$(2).placed.v \
	EQ_NETLIST_COMPARED=build/eq/$(1)/$(2).v EQ_REMOVE_PORTS=scan_out \
	timeout 600 taskset -c $(EQ_CPUS) $(PNR) -exit -no_init tools/eqcheck/placed_netlist.tcl \
	  > build/eq/$(1)/netlist.log 2>&1 || { tail -20 build/eq/$(1)/netlist.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Inner stages of synthesis
# ----------------------------------------------------------------------------

# A second synthesis run writes the stages that guide the checker. It must
# give the main run's netlist byte for byte, and a note says when it does
# not (the hints are then of another netlist and only cost time).
EQ_STAGE_RUN = timeout $(SYNTH_LIMIT) taskset -c $(EQ_CPUS) $(SYNTH) tools/eqcheck/synth_stages.tcl

build/eq/stages/rxc_slice/stages/hints.lec: $(SLICE_RTL) constraints/rxc_slice_func.sdc tools/synth.tcl tools/eqcheck/synth_stages.tcl
	@rm -rf build/eq/stages/rxc_slice
	@mkdir -p build/eq/stages/rxc_slice/stages
	@start=$$(date +%s); SYNTH_TOP=rxc_slice SYNTH_OUT_DIR=build/eq/stages/rxc_slice SYNTH_SDC=constraints/rxc_slice_func.sdc \
	SYNTH_FILES="$(SLICE_RTL)" SYNTH_STD_LIBS="$(SYNTH_STD_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_THREADS=$(EQ_THREADS) EQ_STAGES=build/eq/stages/rxc_slice/stages \
	$(EQ_STAGE_RUN) > build/eq/stages/rxc_slice/synth.log 2>&1 || { tail -20 build/eq/stages/rxc_slice/synth.log; exit 1; }; \
	echo "stages of rxc_slice written in $$(( $$(date +%s) - start )) s"

build/eq/stages/rxc_top/stages/hints.lec: $(TOP_RTL) constraints/rxc_top_func.sdc tools/synth.tcl tools/eqcheck/synth_stages.tcl $(wildcard $(SLICE_SLOW_LIB))
	@rm -rf build/eq/stages/rxc_top
	@mkdir -p build/eq/stages/rxc_top/stages
	@start=$$(date +%s); SYNTH_TOP=rxc_top SYNTH_OUT_DIR=build/eq/stages/rxc_top SYNTH_SDC=constraints/rxc_top_func.sdc \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_STD_LIBS="$(SYNTH_STD_LIBS)" SYNTH_MACRO_LIBS="$(wildcard $(SLICE_SLOW_LIB))" \
	SYNTH_BLACKBOX=rxc_slice SYNTH_THREADS=$(EQ_THREADS) EQ_STAGES=build/eq/stages/rxc_top/stages \
	$(EQ_STAGE_RUN) > build/eq/stages/rxc_top/synth.log 2>&1 || { tail -20 build/eq/stages/rxc_top/synth.log; exit 1; }; \
	echo "stages of rxc_top written in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

EQ_SLICE_SETUP = EQ_TOP=rxc_slice EQ_RTL="$(SLICE_RTL)" EQ_LIBS="$(EQ_STD_LIBS) $(SRAM_LIBS)" \
                 EQ_CLOCKS=core_clk EQ_HINTS=build/eq/stages/rxc_slice/stages

eq-slice-synth: build/rxc_slice/synth/rxc_slice.v build/eq/stages/rxc_slice/stages/hints.lec
	@cmp -s build/rxc_slice/synth/rxc_slice.v build/eq/stages/rxc_slice/rxc_slice.v || \
	  echo "note: the stage run's slice netlist differs from build/rxc_slice/synth/rxc_slice.v"
	@$(EQ_SLICE_SETUP) EQ_NAME=slice-synth EQ_NETLIST=build/rxc_slice/synth/rxc_slice.v $(EQ_CHECK)

# The placed slice has scan flip-flops and stitched chains, so scan is held
# off and the chain outputs are left out of both sides.
eq-slice: build/eq/stages/rxc_slice/stages/hints.lec
	$(call layout_netlist,slice,rxc_slice,$(EQ_CELL_LEFS) $(EQ_SRAM_LEFS),$(SLICE_RTL),build/rxc_slice/place/rxc_slice.def)
	@$(EQ_SLICE_SETUP) EQ_NAME=slice EQ_NETLIST=build/eq/slice/rxc_slice.v EQ_REMOVE_PORTS=scan_out \
	  EQ_CONSTANTS="scan_en: 0, test_mode: 0" $(EQ_CHECK)

# The routed slice, the last netlist of its flow
eq-slice-final: build/eq/stages/rxc_slice/stages/hints.lec
	$(call layout_netlist,slice-final,rxc_slice,$(EQ_CELL_LEFS) $(EQ_SRAM_LEFS),$(SLICE_RTL),build/rxc_slice/final/rxc_slice.def)
	@$(EQ_SLICE_SETUP) EQ_NAME=slice-final EQ_NETLIST=build/eq/slice-final/rxc_slice.v EQ_REMOVE_PORTS=scan_out \
	  EQ_CONSTANTS="scan_en: 0, test_mode: 0" $(EQ_CHECK)

# ----------------------------------------------------------------------------
# Top, with the slices compared at their pins
# ----------------------------------------------------------------------------

# Glitches and clock crossings are not checked at the top, because the
# check with two clocks runs without its control rule.
EQ_TOP_SETUP = EQ_TOP=rxc_top EQ_RTL="$(TOP_RTL)" EQ_LIBS="$(EQ_STD_LIBS)" EQ_BLACKBOX=rxc_slice \
               EQ_CLOCKS="core_clk reg_clk" EQ_HINTS=build/eq/stages/rxc_top/stages

eq-top-synth: build/rxc_top/synth/rxc_top.v build/eq/stages/rxc_top/stages/hints.lec
	@cmp -s build/rxc_top/synth/rxc_top.v build/eq/stages/rxc_top/rxc_top.v || \
	  echo "note: the stage run's top netlist differs from build/rxc_top/synth/rxc_top.v"
	@$(EQ_TOP_SETUP) EQ_NAME=top-synth EQ_NETLIST=build/rxc_top/synth/rxc_top.v $(EQ_CHECK)

eq-top: build/eq/stages/rxc_top/stages/hints.lec
	@test -s $(EQ_SLICE_LEF) || { echo "FAIL eq-top: no slice LEF at $(EQ_SLICE_LEF)"; exit 1; }
	$(call layout_netlist,top,rxc_top,$(EQ_CELL_LEFS) $(EQ_SLICE_LEF),$(TOP_RTL),build/rxc_top/place/rxc_top.def)
	@$(EQ_TOP_SETUP) EQ_NAME=top EQ_NETLIST=build/eq/top/rxc_top.v EQ_REMOVE_PORTS=scan_out \
	  EQ_CONSTANTS="scan_en: 0, test_mode: 0" $(EQ_CHECK)

# The routed top after its closing ECO, the last netlist of A0
eq-top-final: build/eq/stages/rxc_top/stages/hints.lec
	@test -s $(EQ_SLICE_LEF) || { echo "FAIL eq-top-final: no slice LEF at $(EQ_SLICE_LEF)"; exit 1; }
	$(call layout_netlist,top-final,rxc_top,$(EQ_CELL_LEFS) $(EQ_SLICE_LEF),$(TOP_RTL),build/a0/rxc_top/final/rxc_top.def)
	@$(EQ_TOP_SETUP) EQ_NAME=top-final EQ_NETLIST=build/eq/top-final/rxc_top.v EQ_REMOVE_PORTS=scan_out \
	  EQ_CONSTANTS="scan_en: 0, test_mode: 0" $(EQ_CHECK)
