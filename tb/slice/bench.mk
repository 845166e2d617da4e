# ============================================================================
# bench.mk
# Build and run targets of the slice testbench
# ============================================================================

SLICE_TB_DIR    := build/slice_tb
SLICE_TB_RTL    := $(sort $(wildcard rtl/slice/*.sv))
SLICE_TB_FILES  := $(SLICE_TB_RTL) $(shell grep -v '^//' tb/slice/rxc_slice_tb.f)
SLICE_TB_BIN    := $(SLICE_TB_DIR)/obj/Vrxc_slice_tb
SLICE_TB_PERIOD := 0.69444
SLICE_TB_THREADS ?= 2
SLICE_TB_CPU     ?= 0

# Runs, one entry each, as the sign-off configuration lists them. The
# sign-off bench takes at most twelve runs, so later tests join a run by '+'.
SLICE_TB_RUNS := test=workload,seed=1 test=short,seed=1 test=slots,seed=1 \
                 test=idle+sweep_wait+sweep_credit+idle_age,seed=1 test=hdr_alt,seed=1 \
                 test=starve+few_pages,seed=1 test=responses,seed=1 test=errors,seed=1 \
                 test=reset,seed=1 test=init+enable_init,seed=1 test=random,seed=1 test=random,seed=2

.PHONY: bench-slice bench-slice-build bench-slice-sim

# Two-state build, as the sign-off bench check does it
$(SLICE_TB_BIN): $(SLICE_TB_FILES) tb/slice/rxc_slice_tb.f
	mkdir -p $(SLICE_TB_DIR)
	$(VERILATE) --binary --timing -Wno-fatal -j $(SLICE_TB_THREADS) \
	  --top-module rxc_slice_tb -Mdir $(SLICE_TB_DIR)/obj $(SLICE_TB_FILES) \
	  > $(SLICE_TB_DIR)/build.log 2>&1 || (tail -40 $(SLICE_TB_DIR)/build.log; false)

bench-slice-build: $(SLICE_TB_BIN)

# Every run; a run passes when its last line, less the simulator's own
# closing lines, is BENCH PASS
bench-slice: $(SLICE_TB_BIN)
	@fail=0; \
	for run in $(SLICE_TB_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(SLICE_TB_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  timeout 120 taskset -c $(SLICE_TB_CPU) $(SLICE_TB_BIN) $$args +period_ns=$(SLICE_TB_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|BENCH ERROR\|%Error" $$log; then \
	    result=PASS; else result=FAIL; fail=1; fi; \
	  printf '%-36s %s %6.1f s  %s\n' "$$run" $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	[ $$fail -eq 0 ]

# Four-state runs in the project's simulator, one per test name
bench-slice-sim:
	@mkdir -p $(SLICE_TB_DIR)/sim
	@printf '%s\n' $(SLICE_TB_FILES) > $(SLICE_TB_DIR)/sim/files.f
	@fail=0; \
	for run in $(SLICE_TB_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(SLICE_TB_DIR)/sim/$$(echo $$run | tr '=,' '_-').log; \
	  timeout 600 $(SIM) -f $(SLICE_TB_DIR)/sim/files.f --top rxc_slice_tb --threads 1 \
	    $$args +period_ns=$(SLICE_TB_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | grep 'BENCH' | tail -n 1)" = "BENCH PASS" ]; then \
	    result=PASS; else result=FAIL; fail=1; fi; \
	  printf '%-36s %s\n' "$$run" $$result; \
	done; \
	[ $$fail -eq 0 ]
