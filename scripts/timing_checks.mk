# ============================================================================
# timing_checks.mk
# Flat timing and port register clocks across the levels
# ============================================================================

.PHONY: check-flat-timing check-flat-timing-bad check-port-clock check-port-clock-bad \
        check-flat-timing-b0 check-flat-timing-bad-b0 check-port-clock-b0 check-port-clock-bad-b0

TIMING_BUILD   := build/timing_checks
TIMING_EXE     ?= $(OPENROAD_EXE)
TIMING_THREADS ?= 4
TIMING_TIMEOUT ?= 300
CHECKS_CPUS    ?= 0-3
TIMING_RUN      = timeout $(TIMING_TIMEOUT) taskset -c $(CHECKS_CPUS) $(TIMING_EXE) -exit -no_init -threads $(TIMING_THREADS)

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

TIMING_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TIMING_LIB_DIR  ?= $(TIMING_PLATFORM)/lib/NLDM
TIMING_MACROS   := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256

# The memories have a typical view only and are read at every corner; the
# constraints derate them.
timing_cells = $(foreach vt,RVT LVT SLVT, \
  $(TIMING_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(TIMING_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
timing_macros = $(foreach macro,$(TIMING_MACROS),$(TIMING_LIB_DIR)/$(macro).lib)

# Slice level: cells and memories. Top level: cells and the slice's view.
timing_slice_libs = $(call timing_cells,$(1)) $(timing_macros)
timing_top_libs   = $(call timing_cells,$(1)) $(TIMING_SLICE_VIEWS)/rxc_slice_$(1).lib

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Routed databases of each stepping. A0's top is the one after its closing
# ECO and B0's are those of the B0 ECO (eco/eco.mk). The -b0 targets also
# set the B0 period before the top's constraints are read, as the B0
# sign-off does.
TIMING_SLICE_BASE_a0  = build/rxc_slice/results/asap7/rxc_slice/base
TIMING_SLICE_FINAL_a0 = build/rxc_slice/final
TIMING_TOP_BASE_a0    = build/a0/rxc_top/results/asap7/rxc_top/base
TIMING_TOP_FINAL_a0   = build/a0/rxc_top/final
TIMING_PERIOD_a0      = $(A0_PERIOD)
TIMING_DIR_a0         = $(TIMING_BUILD)

TIMING_SLICE_BASE_b0  = build/b0/rxc_slice/results/asap7/rxc_slice/base
TIMING_SLICE_FINAL_b0 = build/b0/rxc_slice/final
TIMING_TOP_BASE_b0    = build/b0/rxc_top/results/asap7/rxc_top/base
TIMING_TOP_FINAL_b0   = build/b0/rxc_top/final
TIMING_PERIOD_b0      = $(ECO_PERIOD)
TIMING_DIR_b0         = $(TIMING_BUILD)/b0

check-flat-timing-b0 check-flat-timing-bad-b0 check-port-clock-b0 check-port-clock-bad-b0: CHECK_STEPPING = b0

TIMING_DIR            = $(TIMING_DIR_$(CHECK_STEPPING))
TIMING_PERIOD        ?= $(TIMING_PERIOD_$(CHECK_STEPPING))

TIMING_SLICE_BASE    ?= $(TIMING_SLICE_BASE_$(CHECK_STEPPING))
TIMING_SLICE_NETLIST ?= $(TIMING_SLICE_BASE)/6_final.v
TIMING_SLICE_DB      ?= $(TIMING_SLICE_BASE)/6_final.odb
TIMING_SLICE_VIEWS   ?= $(TIMING_SLICE_FINAL_$(CHECK_STEPPING))

TIMING_TOP_BASE      ?= $(TIMING_TOP_BASE_$(CHECK_STEPPING))
TIMING_TOP_NETLIST   ?= $(TIMING_TOP_BASE)/6_final.v
TIMING_TOP_DB        ?= $(TIMING_TOP_BASE)/6_final.odb

# The placed top is the layout flow's, at A0 only
TIMING_TOP_PLACED    ?= build/rxc_top/results/asap7/rxc_top/base/3_place.odb

# Parasitics of the routed levels as sign-off extracts them: each level's
# routed DEF, read by the open OpenROAD in a session of its own
# (flow/common/extract_def.tcl). The layout flow's own extraction cuts long
# wires into short pieces, and read the B0 top's transmit hop 19 ps apart
# from sign-off; flat, the closed A0 top's host outputs read -29.3 ps from
# the flow's files and -22.7 ps from these (seventh pass).
EXTRACT_EXE        ?= openroad
TIMING_SLICE_DEF   ?= $(TIMING_SLICE_FINAL_$(CHECK_STEPPING))/rxc_slice.def
TIMING_TOP_DEF     ?= $(TIMING_TOP_FINAL_$(CHECK_STEPPING))/rxc_top.def
TIMING_SLICE_SPEF  ?= $(TIMING_DIR)/parasitics/rxc_slice.spef
TIMING_TOP_SPEF    ?= $(TIMING_DIR)/parasitics/rxc_top.spef
TIMING_CELL_LEFS    = $(TIMING_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(TIMING_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TIMING_MACROS),$(TIMING_PLATFORM)/lef/$(macro).lef)

EXTRACT_RUN = timeout $(TIMING_TIMEOUT) taskset -c $(CHECKS_CPUS) $(EXTRACT_EXE) -exit -no_init -threads $(TIMING_THREADS)


# Extracts $(1), a DEF, with the LEFs $(2) into $(3), unless $(3) is newer
# than both the DEF and the extraction script
timing_extract = if [ ! -s $(3) ] || [ $(1) -nt $(3) ] || [ flow/common/extract_def.tcl -nt $(3) ]; then \
	  test -s $(1) || { echo "FAIL $@: missing input $(1)"; exit 1; }; \
	  mkdir -p $(dir $(3)); rm -f $(3); \
	  EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(1) EXTRACT_RULES=$(TIMING_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$(3).new \
	    $(EXTRACT_RUN) flow/common/extract_def.tcl > $(3:.spef=_extract.log) 2>&1 && mv $(3).new $(3) || \
	  { tail -5 $(3:.spef=_extract.log); echo "FAIL $@: no parasitics from $(1)"; exit 1; }; fi

# Both levels' parasitics, as a shell step
timing_parasitics = $(call timing_extract,$(TIMING_SLICE_DEF),$(TIMING_CELL_LEFS),$(TIMING_SLICE_SPEF)) && \
	  $(if $(filter placed,$(FLAT_TOP)),true,$(call timing_extract,$(TIMING_TOP_DEF),$(TIMING_CELL_LEFS) $(TIMING_SLICE_VIEWS)/rxc_slice.lef,$(TIMING_TOP_SPEF)))

TIMING_SLICE_SDC     ?= constraints/rxc_slice_func.sdc
TIMING_TOP_SDC_func  ?= constraints/rxc_top_func.sdc
TIMING_TOP_SDC_shift ?= constraints/rxc_top_shift.sdc

# Fails on the first input that is missing: $(1) list of files
timing_inputs = for file in $(1); do \
	  test -s $$file || { echo "FAIL $@: missing input $$file"; exit 1; }; done

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# routed reads the top's final netlist and parasitics. placed estimates the
# wires of the top's placed database, for use until the top is routed, and
# builds a trial clock tree on it unless FLAT_TRIAL_TREE is 0 (a database
# after the tree, such as 4_cts.odb). Its figures are estimates.
FLAT_TOP        ?= routed
FLAT_TRIAL_TREE ?= 1
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS FF
FLAT_DIR         = $(TIMING_DIR)/flat_$(FLAT_TOP)

ifeq ($(FLAT_TOP),placed)
FLAT_TOP_NETLIST = $(FLAT_DIR)/rxc_top.v
FLAT_TOP_SPEF    = $(FLAT_DIR)/rxc_top.spef
FLAT_ESTIMATE    = 1
else
FLAT_TOP_NETLIST = $(TIMING_TOP_NETLIST)
FLAT_TOP_SPEF    = $(TIMING_TOP_SPEF)
FLAT_ESTIMATE    = 0
endif

# Netlist and wire estimate of the placed top. A missing input reaches the
# recipe, which fails on it.
$(TIMING_BUILD)/flat_placed/rxc_top.v: $(wildcard $(TIMING_TOP_PLACED) $(TIMING_SLICE_VIEWS)/rxc_slice_SS.lib)
	@$(call timing_inputs,$(TIMING_TOP_PLACED) $(TIMING_SLICE_VIEWS)/rxc_slice_SS.lib $(TIMING_TOP_SDC_func))
	@mkdir -p $(dir $@)
	@FLAT_STEP=estimate FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_DB=$(TIMING_TOP_PLACED) \
	  FLAT_LIBS="$(call timing_top_libs,SS)" FLAT_SDC=$(TIMING_TOP_SDC_func) \
	  FLAT_WIRE_RC=flow/top/parasitics.tcl PLATFORM_DIR=$(TIMING_PLATFORM) FLAT_TRIAL_TREE=$(FLAT_TRIAL_TREE) \
	  FLAT_TOP_NETLIST=$@ FLAT_TOP_SPEF=$(@:.v=.spef) \
	  $(TIMING_RUN) scripts/check_flat_timing.tcl > $(dir $@)/estimate.log 2>&1 || \
	  { tail -20 $(dir $@)/estimate.log; echo "FAIL flat: no estimate of the placed top"; rm -f $@; exit 1; }

# One session: $(1) mode, $(2) corner, $(3) slice SPEF, $(4) log. The top's
# constraints are first resolved on the top alone with the slice's views
# (their port budgets count from the top's own registers), and the flat
# session reads what that wrote.
#
# The constraints are resolved by the open OpenROAD that sign-off runs, on
# the top's DEF, so that the ports count from the register that sign-off
# picks. The flat session stays on the layout tool: the open OpenROAD
# reaches a slice's parasitics only through a hierarchical link, which
# left the nets across the slices' edges without wires (a slice output
# into u_link4 read 0.5 fF and -11.1 ps of hold at FF; seventh pass). The
# layout tool's timer takes an output's reference register at its early
# clock arrival, with reconvergence credit, where sign-off's takes the late
# arrival without: on the closed A0 top, with the same netlist,
# parasitics, libraries and resolved constraints, host0_wdata[31] read
# -24.8 ps in the one and +30.2 ps in the other. The flat check's host
# outputs therefore read some 55 ps under sign-off's.
flat_session = FLAT_STEP=constraints FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call timing_top_libs,$(2))" \
	  FLAT_CORE_PERIOD=$(TIMING_PERIOD) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(TIMING_TOP_SDC_$(1)) FLAT_RESOLVED_SDC=$(4:.log=.sdc) \
	  FLAT_LEFS="$(TIMING_CELL_LEFS) $(TIMING_SLICE_VIEWS)/rxc_slice.lef" \
	  $(if $(filter placed,$(FLAT_TOP)),,FLAT_TOP_DEF=$(TIMING_TOP_DEF)) \
	  $(EXTRACT_RUN) scripts/check_flat_timing.tcl > $(4:.log=_sdc.log) 2>&1 && \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call timing_slice_libs,$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) FLAT_SLICE_SPEF=$(3) \
	  FLAT_SDC=$(4:.log=.sdc) FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_REPORT=$(4:.log=.rpt) \
	  $(TIMING_RUN) scripts/check_flat_timing.tcl > $(4) 2>&1

# One mode and corner of the check, as a shell step: $(1) mode, $(2) corner
flat_step = $(call flat_session,$(1),$(2),$(TIMING_SLICE_SPEF),$(FLAT_DIR)/$(1)_$(2).log) || status=1; \
	  grep -E "^(PASS|FAIL)|^  (worst|inside)" $(FLAT_DIR)/$(1)_$(2).log || \
	  { tail -5 $(FLAT_DIR)/$(1)_$(2).log; echo "FAIL flat $(1) $(2): no result"; status=1; };

check-flat-timing check-flat-timing-b0: $(if $(filter placed,$(FLAT_TOP)),$(TIMING_BUILD)/flat_placed/rxc_top.v)
	@$(timing_parasitics)
	@$(call timing_inputs,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TIMING_SLICE_NETLIST) $(TIMING_SLICE_SPEF) \
	  $(TIMING_TOP_SDC_func) $(TIMING_TOP_SDC_shift))
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_step,$(mode),$(corner)))) \
	exit $$status

# A net that the router took the long way round: one header staging read
# bit of every slice with its capacitance scaled far up. Func at SS must fail,
# with the worst setup path starting at that memory.
FLAT_BAD_DRIVER ?= u_hdr_pack.g_bank[0].u_stage.u_macro/rd_out[31]
FLAT_BAD_SCALE  ?= 20

check-flat-timing-bad check-flat-timing-bad-b0: $(if $(filter placed,$(FLAT_TOP)),$(TIMING_BUILD)/flat_placed/rxc_top.v)
	@$(timing_parasitics)
	@$(call timing_inputs,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TIMING_SLICE_NETLIST) $(TIMING_SLICE_SPEF) $(TIMING_TOP_SDC_func))
	@mkdir -p $(FLAT_DIR)/bad
	@awk -v driver='$(FLAT_BAD_DRIVER)' -v scale=$(FLAT_BAD_SCALE) -f tests/cases/timing_flat_scaled_net.awk \
	  $(TIMING_SLICE_SPEF) > $(FLAT_DIR)/bad/rxc_slice.spef 2> $(FLAT_DIR)/bad/scaled.txt; cat $(FLAT_DIR)/bad/scaled.txt
	@grep -q "^1 nets scaled" $(FLAT_DIR)/bad/scaled.txt || { echo "FAIL $@: the damaged net was not found"; exit 1; }
	@log=$(FLAT_DIR)/bad/func_SS.log; \
	if $(call flat_session,func,SS,$(FLAT_DIR)/bad/rxc_slice.spef,$(FLAT_DIR)/bad/func_SS.log); then \
	  grep -E "^(PASS|FAIL)" $$log; echo "FAIL $@: the scaled net was not caught"; exit 1; fi; \
	grep -E "^(PASS|FAIL)|^  (worst|inside)" $$log; \
	if grep "^  worst setup path u_slice" $$log | grep -qF "/$(firstword $(subst /, ,$(FLAT_BAD_DRIVER)))/"; then \
	  echo "PASS $@: the scaled net fails setup"; \
	else echo "FAIL $@: the run failed, but not on the scaled net"; exit 1; fi

# ----------------------------------------------------------------------------
# Port register clocks across the hierarchy
# ----------------------------------------------------------------------------

# Every register on a timed path from an input or to an output of the top,
# in the slices or in the top, is held to the mean clock arrival of all
# registers of the flat design, in function mode. The specification's limit
# for ASAP7 is 5% of the period or 30 ps, of which the tighter binds.
PORT_SKEW_PCT ?= 5
PORT_SKEW_PS  ?= 30
PORT_CORNERS  ?= SS TT FF
PORT_DIR       = $(TIMING_DIR)/port_clock_$(FLAT_TOP)

# One session: $(1) corner, $(2) slice netlist, $(3) log
port_session = FLAT_CORNER=$(1) FLAT_LIBS="$(call timing_slice_libs,$(1))" FLAT_CORE_PERIOD=$(TIMING_PERIOD) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(2) FLAT_SLICE_SPEF=$(TIMING_SLICE_SPEF) \
	  FLAT_SDC=$(TIMING_TOP_SDC_func) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	  PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_PS=$(PORT_SKEW_PS) PORT_REPORT=$(3:.log=.rpt) \
	  $(TIMING_RUN) scripts/check_port_clock.tcl > $(3) 2>&1

port_result = grep -E "^(PASS|FAIL)|^  (top|slice|over) " $(1)

# One corner of the check, as a shell step: $(1) corner
port_step = $(call port_session,$(1),$(TIMING_SLICE_NETLIST),$(PORT_DIR)/$(1).log) || status=1; \
	  $(call port_result,$(PORT_DIR)/$(1).log) || \
	  { tail -5 $(PORT_DIR)/$(1).log; echo "FAIL port_clock flat $(1): no result"; status=1; };

port_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TIMING_SLICE_NETLIST) $(TIMING_SLICE_SPEF) $(TIMING_TOP_SDC_func)

check-port-clock check-port-clock-b0: $(if $(filter placed,$(FLAT_TOP)),$(TIMING_BUILD)/flat_placed/rxc_top.v)
	@$(timing_parasitics)
	@$(call timing_inputs,$(port_inputs))
	@mkdir -p $(PORT_DIR)
	@status=0; \
	$(foreach corner,$(PORT_CORNERS),$(call port_step,$(corner))) \
	exit $$status

# One port register of the routed slice clocked behind a delay cell, in a
# copy of the slice's netlist. All eight instances then carry it, and each
# must be over the limit at every corner.
PORT_BAD_PORT ?= in_tvalid
PORT_BAD_CELL ?= HB4xp67_ASAP7_75t_R
PORT_BAD_DIR   = $(PORT_DIR)/bad

# One corner of the bad case, as a shell step: $(1) corner
port_bad_step = log=$(PORT_BAD_DIR)/$(1).log; \
	if $(call port_session,$(1),$(PORT_BAD_DIR)/rxc_slice.v,$(PORT_BAD_DIR)/$(1).log); then \
	    $(call port_result,$$log); echo "FAIL $@: the delayed register passed at $(1)"; status=1; \
	  elif [ "$$(grep -scF "/$$delayed " $(PORT_BAD_DIR)/$(1).rpt)" = 8 ]; then \
	    $(call port_result,$$log); \
	  else tail -5 $$log; echo "FAIL $@: the delayed register of every slice is not over the limit at $(1)"; status=1; fi;

check-port-clock-bad check-port-clock-bad-b0: $(if $(filter placed,$(FLAT_TOP)),$(TIMING_BUILD)/flat_placed/rxc_top.v)
	@$(timing_parasitics)
	@$(call timing_inputs,$(TIMING_SLICE_DB) $(port_inputs))
	@mkdir -p $(PORT_BAD_DIR)
	@BAD_SOURCE_DB=$(TIMING_SLICE_DB) BAD_NETLIST=$(PORT_BAD_DIR)/rxc_slice.v \
	  BAD_PORT=$(PORT_BAD_PORT) BAD_DELAY_CELL=$(PORT_BAD_CELL) \
	  $(TIMING_RUN) tests/cases/timing_port_clock_bad.tcl > $(PORT_BAD_DIR)/edit.log 2>&1 || \
	  { tail -5 $(PORT_BAD_DIR)/edit.log; echo "FAIL $@: the copy was not made"; exit 1; }
	@grep "^Delay cell" $(PORT_BAD_DIR)/edit.log
	@status=0; \
	delayed=$$(sed -n 's/^Delay cell .* put before //p' $(PORT_BAD_DIR)/edit.log | tr -d '\\'); \
	$(foreach corner,$(PORT_CORNERS),$(call port_bad_step,$(corner))) \
	if [ $$status -eq 0 ]; then echo "PASS $@: the delayed register fails in every slice at every corner"; fi; exit $$status
