# ============================================================================
# struct_checks.mk
# Transmit bus stages, summed IR drop and reset copy checks
# ============================================================================

.PHONY: check-tx-stages check-tx-stages-bad check-ir-sum check-ir-sum-bad \
        check-tx-stages-final check-tx-stages-b0 check-tx-stages-bad-b0 check-ir-sum-b0 \
        check-reset-copies check-reset-copies-bad

STRUCT_BUILD    := build/struct_checks
STRUCT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STRUCT_OPENROAD ?= openroad
STRUCT_CPUS     ?= 12-13
STRUCT_TIMEOUT  ?= 180

# ----------------------------------------------------------------------------
# Transmit bus stages
# ----------------------------------------------------------------------------

# The netlist is written from the top's layout database unless a netlist is
# named, such as the routed top's 6_final.v.
TX_LAYOUT    ?= build/rxc_top/results/asap7/rxc_top/base/3_place.odb
TX_DIR       ?= $(TX_DIR_$(CHECK_STEPPING))
TX_WRITTEN    = $(TX_DIR)/rxc_top.v
TX_NETLIST   ?= $(TX_WRITTEN)
TX_SLICE_LEF ?= $(TX_SLICE_LEF_$(CHECK_STEPPING))
TX_BAD_BIT   ?= 300

# Routed top of each stepping: A0 after its closing ECO, B0 after the B0
# ECO (eco/eco.mk), each with its own slice abstract
TX_ROUTED_a0    = build/a0/rxc_top/results/asap7/rxc_top/base/6_final.v
TX_SLICE_LEF_a0 = build/rxc_slice/final/rxc_slice.lef
TX_DIR_a0       = $(STRUCT_BUILD)/tx

TX_ROUTED_b0    = build/b0/rxc_top/results/asap7/rxc_top/base/6_final.v
TX_SLICE_LEF_b0 = build/b0/rxc_slice/final/rxc_slice.lef
TX_DIR_b0       = $(STRUCT_BUILD)/tx_b0

check-tx-stages-b0 check-tx-stages-bad-b0: CHECK_STEPPING = b0
check-tx-stages-final check-tx-stages-b0 check-tx-stages-bad-b0: TX_NETLIST = $(TX_ROUTED_$(CHECK_STEPPING))

TX_ENV = PLATFORM_DIR=$(STRUCT_PLATFORM) TX_EXTRA_LEFS="$(TX_SLICE_LEF)" TX_TOP=rxc_top \
	TX_WIDTH=576 TX_CLOCK=core_clk TX_SCAN_ENABLE=scan_en

# Netlist of the layout, written afresh on each run
define tx_netlist
	@mkdir -p $(TX_DIR)
	@if [ "$(TX_NETLIST)" = "$(TX_WRITTEN)" ]; then \
	  test -s $(TX_LAYOUT) || { echo "FAIL tx_stages: no layout $(TX_LAYOUT)"; exit 1; }; \
	  TX_LAYOUT=$(TX_LAYOUT) TX_NETLIST=$(TX_WRITTEN) timeout $(STRUCT_TIMEOUT) taskset -c $(STRUCT_CPUS) \
	    $(PNR) -exit -no_init scripts/check_tx_stages.tcl > $(TX_DIR)/netlist.log 2>&1 || \
	    { tail -20 $(TX_DIR)/netlist.log; echo "FAIL tx_stages: netlist of $(TX_LAYOUT) not written"; exit 1; }; \
	fi
endef

# Check of one netlist: $(1) netlist, $(2) log
tx_check = $(TX_ENV) TX_NETLIST=$(1) timeout $(STRUCT_TIMEOUT) taskset -c $(STRUCT_CPUS) \
	$(STRUCT_OPENROAD) -exit -no_init -threads 1 scripts/check_tx_stages.tcl > $(2) 2>&1

check-tx-stages check-tx-stages-final check-tx-stages-b0:
	$(call tx_netlist)
	@$(call tx_check,$(TX_NETLIST),$(TX_DIR)/check.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO|TX STAGES)" $(TX_DIR)/check.log; \
	if [ $$status -eq 0 ] && grep -q "^TX STAGES PASS" $(TX_DIR)/check.log; then exit 0; fi; \
	tail -5 $(TX_DIR)/check.log; echo "FAIL $@"; exit 1

# A copy of the netlist in which one bit's second stage is bypassed must
# fail on that bit alone
check-tx-stages-bad check-tx-stages-bad-b0:
	$(call tx_netlist)
	@dir=$(TX_DIR); \
	$(TX_ENV) TX_NETLIST=$(TX_NETLIST) TX_BYPASS_BIT=$(TX_BAD_BIT) TX_BYPASS_NETLIST=$$dir/rxc_top_bypass.v \
	  timeout $(STRUCT_TIMEOUT) taskset -c $(STRUCT_CPUS) $(STRUCT_OPENROAD) -exit -no_init -threads 1 \
	  scripts/check_tx_stages.tcl > $$dir/bypass.log 2>&1 || \
	  { tail -20 $$dir/bypass.log; echo "FAIL $@: bypassed copy not written"; exit 1; }; \
	grep "^INFO tx_bypass" $$dir/bypass.log; \
	$(call tx_check,$$dir/rxc_top_bypass.v,$$dir/bad.log); status=$$?; \
	grep -E "^(PASS|FAIL|TX STAGES)" $$dir/bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL tx_stages: bit $(TX_BAD_BIT): 1 register stage$$" $$dir/bad.log && \
	   grep -q "^FAIL tx_stages: 575 of 576 bits" $$dir/bad.log; then \
	  echo "PASS $@: the bypassed bit $(TX_BAD_BIT) fails alone"; else \
	  echo "FAIL $@: the bypassed bit $(TX_BAD_BIT) was not caught alone"; exit 1; fi

# ----------------------------------------------------------------------------
# IR drop of both levels added
# ----------------------------------------------------------------------------

# The sign-off runs of each stepping's two levels (make signoff-slice,
# signoff-top, and their -b0 twins)
IR_RUN_a0 = build/signoff/rxc_slice build/signoff/rxc_top
IR_RUN_b0 = build/signoff/rxc_slice_b0 build/signoff/rxc_top_b0

check-ir-sum-b0: CHECK_STEPPING = b0

IR_SLICE_REPORT ?= $(word 1,$(IR_RUN_$(CHECK_STEPPING)))/report.json
IR_TOP_REPORT   ?= $(word 2,$(IR_RUN_$(CHECK_STEPPING)))/report.json
IR_SUM_LIMIT    ?= 2.5

ir_sum = python3 scripts/check_ir_sum.py --limit $(IR_SUM_LIMIT) $(1) $(2)

check-ir-sum check-ir-sum-b0:
	@$(call ir_sum,$(IR_SLICE_REPORT),$(IR_TOP_REPORT))

# The control pair must pass. A pair over the limit, a top without its
# figure and a top whose ir check did not run must each fail.
check-ir-sum-bad:
	@mkdir -p $(STRUCT_BUILD)/ir
	@status=0; cases=tests/cases; log=$(STRUCT_BUILD)/ir; \
	$(call ir_sum,$$cases/ir_ok_slice.json,$$cases/ir_ok_top.json) > $$log/ok.log 2>&1; \
	if [ $$? -eq 0 ] && grep -q "^IR SUM PASS" $$log/ok.log; then echo "PASS check-ir-sum-bad: the control pair passes"; \
	else cat $$log/ok.log; echo "FAIL check-ir-sum-bad: the control pair does not pass"; status=1; fi; \
	$(call ir_sum,$$cases/ir_over_slice.json,$$cases/ir_over_top.json) > $$log/over.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL VDD .* 2.74971 " $$log/over.log; then echo "PASS check-ir-sum-bad: VDD over the limit caught"; \
	else cat $$log/over.log; echo "FAIL check-ir-sum-bad: VDD over the limit not caught"; status=1; fi; \
	$(call ir_sum,$$cases/ir_ok_slice.json,$$cases/ir_missing_top.json) > $$log/missing.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL VSS .*no figure at the top" $$log/missing.log && \
	   grep -q "^FAIL ir_sum: top: figure ir_drop_pct" $$log/missing.log; then echo "PASS check-ir-sum-bad: missing top figure caught"; \
	else cat $$log/missing.log; echo "FAIL check-ir-sum-bad: missing top figure not caught"; status=1; fi; \
	$(call ir_sum,$$cases/ir_ok_slice.json,$$cases/ir_not_run_top.json) > $$log/not_run.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL ir_sum: top: the ir check was not run" $$log/not_run.log; then \
	  echo "PASS check-ir-sum-bad: top without an ir run caught"; \
	else cat $$log/not_run.log; echo "FAIL check-ir-sum-bad: top without an ir run not caught"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Resets read across the clock domains
# ----------------------------------------------------------------------------

RESET_COPIES_BUILD   := $(STRUCT_BUILD)/reset_copies
RESET_COPIES_YOSYS   ?= yosys
RESET_COPIES_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard tb/models/*.sv)) \
                        $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Each reset pin with the clock of the domain that reads it. test_mode is
# held at 0, as in the functional constraints, because the test bypass of
# the register reset synchronizer passes reg_rst_n on to the data pin of
# the first stage that carries it into core_clk.
RESET_COPIES_ARGS := --top rxc_top --reset core_rst_n:reg_clk --reset reg_rst_n:core_clk --hold test_mode=0

# The bad copy lets one register of the core side read the synchronizer's
# output through an upward reference instead of the copy
RESET_COPIES_BAD_FILE     ?= rtl/top/rxc_csr_core.sv
RESET_COPIES_BAD_FROM     ?= if (!reg_alive) begin
RESET_COPIES_BAD_TO       ?= if (!rxc_csr.reg_alive_sync) begin
RESET_COPIES_BAD_REGISTER ?= u_csr.u_core.live
RESET_COPIES_BAD_LINE     ?= ^FAIL core_clk <- reg_rst_n: the output of .* feeds 2 registers, not one copy:
RESET_COPIES_BAD_COPY     := $(RESET_COPIES_BUILD)/bad_rtl/$(notdir $(RESET_COPIES_BAD_FILE))
RESET_COPIES_BAD_SOURCES  := $(patsubst $(RESET_COPIES_BAD_FILE),$(RESET_COPIES_BAD_COPY),$(RESET_COPIES_SOURCES))

# Check of one set of sources: $(1) work folder, $(2) sources
reset_copies = mkdir -p $(1) && timeout $(STRUCT_TIMEOUT) taskset -c $(STRUCT_CPUS) \
	python3 scripts/check_reset_copies.py $(RESET_COPIES_ARGS) --yosys $(RESET_COPIES_YOSYS) \
	  --timeout $(STRUCT_TIMEOUT) --work $(1) $(2) > $(1)/check.log 2>&1

check-reset-copies:
	@$(call reset_copies,$(RESET_COPIES_BUILD)/current,$(RESET_COPIES_SOURCES)); status=$$?; \
	log=$(RESET_COPIES_BUILD)/current/check.log; \
	grep -E "^(PASS|FAIL|INFO|RESET COPIES)" $$log; \
	if [ $$status -eq 0 ] && grep -q "^RESET COPIES PASS$$" $$log && ! grep -q "^FAIL" $$log; then exit 0; fi; \
	grep -q "^RESET COPIES" $$log || tail -5 $$log; echo "FAIL check-reset-copies"; exit 1

# The edited copy must fail on the core side alone, naming the register
check-reset-copies-bad:
	@mkdir -p $(dir $(RESET_COPIES_BAD_COPY))
	@sed "s/$(RESET_COPIES_BAD_FROM)/$(RESET_COPIES_BAD_TO)/" $(RESET_COPIES_BAD_FILE) > $(RESET_COPIES_BAD_COPY); \
	edited=$$(diff $(RESET_COPIES_BAD_FILE) $(RESET_COPIES_BAD_COPY) | grep -c "^>"); \
	if [ $$edited -ne 1 ]; then \
	  echo "FAIL check-reset-copies-bad: $$edited lines edited in $(RESET_COPIES_BAD_FILE), not 1"; exit 1; fi; \
	$(call reset_copies,$(RESET_COPIES_BUILD)/bad,$(RESET_COPIES_BAD_SOURCES)); status=$$?; \
	log=$(RESET_COPIES_BUILD)/bad/check.log; \
	grep -E "^(PASS|FAIL|RESET COPIES)" $$log; \
	if [ $$status -ne 0 ] && grep -q "^RESET COPIES FAIL$$" $$log && \
	   grep -E "$(RESET_COPIES_BAD_LINE)" $$log | grep -qw "$(RESET_COPIES_BAD_REGISTER)" && \
	   [ $$(grep -c "^FAIL" $$log) -eq 2 ] && grep -q "^PASS reg_clk <- core_rst_n: the output" $$log; then \
	  echo "PASS check-reset-copies-bad: $(RESET_COPIES_BAD_REGISTER) reading the synchronizer caught alone"; else \
	  echo "FAIL check-reset-copies-bad: $(RESET_COPIES_BAD_REGISTER) reading the synchronizer not caught alone"; exit 1; fi
