# ============================================================================
# checks.mk
# Scan shift, four-state reset and SLVT share checks
# ============================================================================

.PHONY: check-scan-slice check-scan-slice-bad check-scan-top check-scan-top-bad \
        check-xprop check-xprop-bad check-xprop-netlist check-vt check-vt-bad check-vt-final check-vt-b0

include tools/checks_sim.mk

CHECKS_BUILD    := build/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_CELLS    := $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_OPENROAD ?= openroad
CHECKS_TIMEOUT  ?= 300
CHECKS_CPUS     ?= 0-1

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

VT_SLVT_LIMIT ?= 35

# The placed DEFs in CI. The final DEFs of each stepping carry the cells
# that the clock trees, the repairs and the ECOs add: the A0 slice from the
# layout flow, the A0 top after its closing ECO, and both B0 levels.
VT_PLACED_DEFS   = build/rxc_slice/place/rxc_slice.def build/rxc_top/place/rxc_top.def
VT_FINAL_DEFS_a0 = build/rxc_slice/final/rxc_slice.def build/a0/rxc_top/final/rxc_top.def
VT_FINAL_DEFS_b0 = build/b0/rxc_slice/final/rxc_slice.def build/b0/rxc_top/final/rxc_top.def

check-vt-b0: CHECK_STEPPING = b0
check-vt-final check-vt-b0: VT_DEFS = $(VT_FINAL_DEFS_$(CHECK_STEPPING))

VT_DEFS ?= $(VT_PLACED_DEFS)

check-vt check-vt-final check-vt-b0:
	@status=0; for def in $(VT_DEFS); do \
	  tclsh scripts/check_vt_share.tcl $$def $(VT_SLVT_LIMIT) || status=1; \
	done; exit $$status

# The bad case must fail, and exactly on its share
check-vt-bad:
	@mkdir -p $(CHECKS_BUILD)
	@tclsh scripts/check_vt_share.tcl tests/cases/vt_slvt_heavy.def $(VT_SLVT_LIMIT) \
	  > $(CHECKS_BUILD)/vt_bad.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/vt_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL vt_share: SLVT 50.00%" $(CHECKS_BUILD)/vt_bad.log; then \
	  echo "PASS check-vt-bad: the SLVT-heavy case fails"; else \
	  echo "FAIL check-vt-bad: the SLVT-heavy case was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Cell models exist for RVT only. The flavours have the same function, so the
# simulated copy of a netlist names every cell by its RVT twin.
SCAN_CELL_MODELS := $(CHECKS_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(CHECKS_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    $(CHECKS_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                    $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(CHECKS_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SCAN_MACRO_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
                     tb/models/fakeregfile_64x64.sv
SCAN_SLICE_LEF    ?= build/rxc_slice/final/rxc_slice.lef

# Connections damaged in the bad copies, counted in the netlist's order
SCAN_SWAP_FIRST  ?= 3000
SCAN_SWAP_SECOND ?= 12000
SCAN_BREAK       ?= 5000
SCAN_TOP_SWAP_FIRST  ?= 2000
SCAN_TOP_SWAP_SECOND ?= 8000

# Netlist and chain table of a placed level: $(1) level, $(2) work folder,
# $(3) extra LEFs, $(4) chains
define scan_netlist
	@mkdir -p $(2)
	@test -s build/$(1)/place/$(1).def || { echo "FAIL scan: no placed DEF build/$(1)/place/$(1).def"; exit 1; }
	@PLATFORM_DIR=$(CHECKS_PLATFORM) SCAN_DEF=build/$(1)/place/$(1).def SCAN_NETLIST=$(2)/$(1).v \
	  SCAN_EXTRA_LEFS="$(3)" taskset -c $(CHECKS_CPUS) $(CHECKS_OPENROAD) -exit -no_init -threads 1 \
	  scripts/check_scan_shift.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; echo "FAIL scan: netlist of $(1) not written"; exit 1; }
	@awk -F'\t' 'NR > 1 { count[$$1]++; if ($$7 + 1 > inv[$$1]) inv[$$1] = $$7 + 1 } \
	  END { for (chain = 0; chain < $(4); chain++) printf "%x\n%x\n", count[chain] + 0, inv[chain] + 0 }' \
	  build/$(1)/place/scan_order.tsv > $(2)/chains.hex
	@awk -F'\t' 'NR > 1 { count[$$1]++ } END { top = 0; for (c in count) if (count[c] > top) top = count[c]; print top + 200 }' \
	  build/$(1)/place/scan_order.tsv > $(2)/cycles
	@if [ build/$(1)/place/scan_order.tsv -nt build/$(1)/place/$(1).def ]; then \
	  echo "WARNING: build/$(1)/place/scan_order.tsv is newer than the DEF, a placement may be running"; fi
endef

# Shift simulation of one netlist: $(1) netlist, $(2) work folder, $(3) log,
# $(4) chains, $(5) first chain checked, $(6) extra sources, $(7) defines
scan_simulate = sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g; s/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $(1) > $(1:.v=_rvt.v); \
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(6) $(1:.v=_rvt.v) scripts/check_scan_shift.sv > $(1:.v=.f); \
	timeout $(CHECKS_TIMEOUT) taskset -c $(CHECKS_CPUS) $(call sim_check_run,$(1:.v=.f),check_scan_shift_tb, \
	  $(7) $(SIM_CHECK_GATES) $(call sim_check_param,CHAINS,$(4)) $(call sim_check_param,FIRST,$(5)) \
	  $(call sim_check_param,CYCLES,$$(cat $(2)/cycles))) +chain_table=$(2)/chains.hex > $(3) 2>&1

check-scan-slice:
	$(call scan_netlist,rxc_slice,$(CHECKS_BUILD)/scan_slice,,20)
	@$(call scan_simulate,$(CHECKS_BUILD)/scan_slice/rxc_slice.v,$(CHECKS_BUILD)/scan_slice,$(CHECKS_BUILD)/scan_slice/shift.log,20,0,); \
	status=$$?; grep -E "^(PASS|FAIL|SCAN)" $(CHECKS_BUILD)/scan_slice/shift.log; \
	if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(CHECKS_BUILD)/scan_slice/shift.log; then exit 0; fi; \
	tail -5 $(CHECKS_BUILD)/scan_slice/shift.log; echo "FAIL check-scan-slice"; exit 1

# Two copies of the slice netlist, one with two scan connections swapped and
# one with a connection tied to 0, must both fail
check-scan-slice-bad:
	$(call scan_netlist,rxc_slice,$(CHECKS_BUILD)/scan_slice,,20)
	@status=0; dir=$(CHECKS_BUILD)/scan_slice; \
	mkdir -p $$dir/swap $$dir/break; \
	awk -v mode=swap -v first=$(SCAN_SWAP_FIRST) -v second=$(SCAN_SWAP_SECOND) -f scripts/check_scan_shift.awk \
	  $$dir/rxc_slice.v $$dir/rxc_slice.v > $$dir/swap/rxc_slice.v 2> $$dir/swap.txt; \
	awk -v mode=break -v first=$(SCAN_BREAK) -f scripts/check_scan_shift.awk \
	  $$dir/rxc_slice.v $$dir/rxc_slice.v > $$dir/break/rxc_slice.v 2> $$dir/break.txt; \
	for variant in swap break; do \
	  cat $$dir/$$variant.txt; \
	  cp $$dir/cycles $$dir/chains.hex $$dir/$$variant/; \
	  $(call scan_simulate,$$dir/$$variant/rxc_slice.v,$$dir/$$variant,$$dir/$$variant/shift.log,20,0,); \
	  grep -E "^(FAIL|SCAN)" $$dir/$$variant/shift.log; \
	  if grep -q "^SCAN FAIL" $$dir/$$variant/shift.log; then echo "PASS check-scan-slice-bad: $$variant caught"; \
	  else echo "FAIL check-scan-slice-bad: $$variant not caught"; status=1; fi; \
	done; exit $$status

# At the top the slices are black boxes, so chains 0 to 19, which run through
# them, are not checked there. The stub keeps only the slice's ports.
check-scan-top:
	$(call scan_netlist,rxc_slice,$(CHECKS_BUILD)/scan_slice,,20)
	$(call scan_netlist,rxc_top,$(CHECKS_BUILD)/scan_top,$(abspath $(SCAN_SLICE_LEF)),31)
	@awk '/^module rxc_slice/ { keep = 1 } keep && /^ (wire|[A-Za-z0-9_]+ +[^ ]+ +\()/ { exit } keep { print } END { print "endmodule" }' \
	  $(CHECKS_BUILD)/scan_slice/rxc_slice.v > $(CHECKS_BUILD)/scan_top/rxc_slice_stub.v
	@$(call scan_simulate,$(CHECKS_BUILD)/scan_top/rxc_top.v,$(CHECKS_BUILD)/scan_top,$(CHECKS_BUILD)/scan_top/shift.log,31,20,$(CHECKS_BUILD)/scan_top/rxc_slice_stub.v,$(call sim_check_define,SCAN_LEVEL_TOP)); \
	status=$$?; grep -E "^(PASS|FAIL|SCAN)" $(CHECKS_BUILD)/scan_top/shift.log; \
	if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(CHECKS_BUILD)/scan_top/shift.log; then \
	  echo "chains 0 to 19 run through the slices and are not checked at the top"; exit 0; fi; \
	tail -5 $(CHECKS_BUILD)/scan_top/shift.log; echo "FAIL check-scan-top"; exit 1

check-scan-top-bad:
	$(call scan_netlist,rxc_slice,$(CHECKS_BUILD)/scan_slice,,20)
	$(call scan_netlist,rxc_top,$(CHECKS_BUILD)/scan_top,$(abspath $(SCAN_SLICE_LEF)),31)
	@status=0; dir=$(CHECKS_BUILD)/scan_top; mkdir -p $$dir/swap; \
	awk '/^module rxc_slice/ { keep = 1 } keep && /^ (wire|[A-Za-z0-9_]+ +[^ ]+ +\()/ { exit } keep { print } END { print "endmodule" }' \
	  $(CHECKS_BUILD)/scan_slice/rxc_slice.v > $$dir/rxc_slice_stub.v; \
	awk -v mode=swap -v first=$(SCAN_TOP_SWAP_FIRST) -v second=$(SCAN_TOP_SWAP_SECOND) -f scripts/check_scan_shift.awk \
	  $$dir/rxc_top.v $$dir/rxc_top.v > $$dir/swap/rxc_top.v 2> $$dir/swap.txt; cat $$dir/swap.txt; \
	cp $$dir/cycles $$dir/chains.hex $$dir/swap/; \
	$(call scan_simulate,$$dir/swap/rxc_top.v,$$dir/swap,$$dir/swap/shift.log,31,20,$$dir/rxc_slice_stub.v,$(call sim_check_define,SCAN_LEVEL_TOP)); \
	grep -E "^(FAIL|SCAN)" $$dir/swap/shift.log; \
	if grep -q "^SCAN FAIL" $$dir/swap/shift.log; then echo "PASS check-scan-top-bad: swap caught"; \
	else echo "FAIL check-scan-top-bad: swap not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset: no unknown control output after reset
# ----------------------------------------------------------------------------

XPROP_COMMON := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard tb/models/*.sv))
XPROP_SLICE  := $(XPROP_COMMON) $(sort $(wildcard rtl/slice/*.sv))
XPROP_TOP    := $(XPROP_SLICE) $(sort $(wildcard rtl/top/*.sv))

# Inputs left unknown in the bad runs
XPROP_BAD_SLICE_INPUT ?= page_valid
XPROP_BAD_TOP_INPUT   ?= csr_req

# Register whose reset is taken out of a scratch copy in the bad runs
XPROP_NORESET_FILE    ?= rtl/slice/rxc_page_queue.sv
XPROP_NORESET_LINE    ?= ^ *held *<= *'0;
XPROP_NORESET_COPY    := $(CHECKS_BUILD)/xprop/noreset_rtl/$(notdir $(XPROP_NORESET_FILE))
XPROP_NORESET_SOURCES := $(patsubst $(XPROP_NORESET_FILE),$(XPROP_NORESET_COPY),$(XPROP_SLICE))

# One run: $(1) name, $(2) RTL of the level, $(3) module, $(4) sources,
# $(5) input left unknown, $(6) simulator options
xprop_run = mkdir -p $(CHECKS_BUILD)/xprop/$(1); \
	tclsh scripts/check_xprop.tcl $(2) $(3) $(CHECKS_BUILD)/xprop/$(1)/harness.sv $(5) && \
	printf '%s\n' $(4) $(CHECKS_BUILD)/xprop/$(1)/harness.sv > $(CHECKS_BUILD)/xprop/$(1)/files.f && \
	timeout $(CHECKS_TIMEOUT) taskset -c $(CHECKS_CPUS) \
	  $(call sim_check_run,$(CHECKS_BUILD)/xprop/$(1)/files.f,check_xprop_tb,$(6)) > $(CHECKS_BUILD)/xprop/$(1)/sim.log 2>&1; \
	grep -E "^(PASS|FAIL|XPROP)" $(CHECKS_BUILD)/xprop/$(1)/sim.log; \
	grep -q "^XPROP PASS" $(CHECKS_BUILD)/xprop/$(1)/sim.log

check-xprop:
	@status=0; \
	{ $(call xprop_run,slice,rtl/slice/rxc_slice.sv,rxc_slice,$(XPROP_SLICE),); } || status=1; \
	{ $(call xprop_run,top,rtl/top/rxc_top.sv,rxc_top,$(XPROP_TOP),); } || status=1; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CHECKS_BUILD)/xprop/*/sim.log; echo "FAIL check-xprop"; fi; exit $$status

# An input left unknown must show at a control output at both levels
check-xprop-bad:
	@status=0; \
	if { $(call xprop_run,slice_bad,rtl/slice/rxc_slice.sv,rxc_slice,$(XPROP_SLICE),$(XPROP_BAD_SLICE_INPUT)); }; then \
	  echo "FAIL check-xprop-bad: unknown $(XPROP_BAD_SLICE_INPUT) not caught at the slice"; status=1; \
	elif grep -q "^XPROP FAIL" $(CHECKS_BUILD)/xprop/slice_bad/sim.log; then \
	  echo "PASS check-xprop-bad: unknown $(XPROP_BAD_SLICE_INPUT) caught at the slice"; \
	else echo "FAIL check-xprop-bad: the slice run did not finish"; status=1; fi; \
	if { $(call xprop_run,top_bad,rtl/top/rxc_top.sv,rxc_top,$(XPROP_TOP),$(XPROP_BAD_TOP_INPUT)); }; then \
	  echo "FAIL check-xprop-bad: unknown $(XPROP_BAD_TOP_INPUT) not caught at the top"; status=1; \
	elif grep -q "^XPROP FAIL" $(CHECKS_BUILD)/xprop/top_bad/sim.log; then \
	  echo "PASS check-xprop-bad: unknown $(XPROP_BAD_TOP_INPUT) caught at the top"; \
	else echo "FAIL check-xprop-bad: the top run did not finish"; status=1; fi; \
	mkdir -p $(dir $(XPROP_NORESET_COPY)); \
	sed "/$(XPROP_NORESET_LINE)/d" $(XPROP_NORESET_FILE) > $(XPROP_NORESET_COPY); \
	removed=$$(( $$(wc -l < $(XPROP_NORESET_FILE)) - $$(wc -l < $(XPROP_NORESET_COPY)) )); \
	if [ $$removed -ne 1 ]; then echo "FAIL check-xprop-bad: $$removed reset lines taken out of $(XPROP_NORESET_FILE)"; status=1; \
	elif { $(call xprop_run,slice_noreset,rtl/slice/rxc_slice.sv,rxc_slice,$(XPROP_NORESET_SOURCES),); }; then \
	  echo "FAIL check-xprop-bad: register without reset in $(notdir $(XPROP_NORESET_FILE)) not caught"; status=1; \
	elif grep -q "^XPROP FAIL" $(CHECKS_BUILD)/xprop/slice_noreset/sim.log; then \
	  echo "PASS check-xprop-bad: register without reset in $(notdir $(XPROP_NORESET_FILE)) caught"; \
	else echo "FAIL check-xprop-bad: the run without a reset did not finish"; status=1; fi; \
	exit $$status

# The synthesized slice netlist with the kit's cell models, in the same harness
XPROP_SLICE_NETLIST ?= build/rxc_slice/results/asap7/rxc_slice/base/1_2_yosys.v

check-xprop-netlist:
	@test -s $(XPROP_SLICE_NETLIST) || { echo "FAIL check-xprop-netlist: no netlist $(XPROP_SLICE_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/xprop/slice_netlist
	@sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g; s/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $(XPROP_SLICE_NETLIST) \
	  > $(CHECKS_BUILD)/xprop/slice_netlist/rxc_slice_rvt.v
	@{ $(call xprop_run,slice_netlist,rtl/slice/rxc_slice.sv,rxc_slice,$(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(CHECKS_BUILD)/xprop/slice_netlist/rxc_slice_rvt.v,,$(SIM_CHECK_GATES)); } || \
	  { tail -n 5 $(CHECKS_BUILD)/xprop/slice_netlist/sim.log; echo "FAIL check-xprop-netlist"; exit 1; }
