# ============================================================================
# bench.mk
# Build and run targets of the top testbench
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

TOP_TB_DIR     ?= build/top_tb
TOP_TB_THREADS ?= 2
TOP_TB_TIMEOUT ?= 600

TOP_TB_SOURCES := $(wildcard rtl/common/*.sv) \
                  $(wildcard rtl/slice/*.sv) \
                  $(wildcard rtl/top/*.sv) \
                  $(wildcard tb/models/*.sv) \
                  tb/top/rxc_top_tb_pkg.sv \
                  tb/top/rxc_top_tb.sv

# The sign-off bench takes at most twelve runs, so later tests join a run
# of their own kind, by '+'
TOP_TB_RUNS := test=workload,seed=1 \
               test=one_slice+lone_slice+fair_cyclic,seed=2 \
               test=group+ready_rate+fair_anti,seed=3 \
               test=bresp+idle_hold,seed=4 \
               test=core_reset,seed=5 \
               test=reg_reset+enable_init,seed=6 \
               test=reset_cycles+test_reset,seed=7 \
               test=both_resets,seed=8 \
               test=csr,seed=9 \
               test=pages+few_pages,seed=10 \
               test=ready_toggle+ready_late+ready_split,seed=11 \
               test=ready_stall+fair_share+fair_held,seed=12

TOP_TB_PERIOD  := +period_ns=0.69444
TOP_TB_BINARY  := $(TOP_TB_DIR)/obj/Vrxc_top_tb

plusargs = $(patsubst %,+%,$(subst $(comma), ,$(1)))
comma := ,

.PHONY: top_tb_files top_tb_build top_tb_run top_tb_sim

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(TOP_TB_DIR)/files.f: $(TOP_TB_SOURCES)
	mkdir -p $(TOP_TB_DIR)
	printf '%s\n' $(TOP_TB_SOURCES) > $@

top_tb_files: $(TOP_TB_DIR)/files.f

# ----------------------------------------------------------------------------
# Two-state build, as the sign-off runs it
# ----------------------------------------------------------------------------

$(TOP_TB_BINARY): $(TOP_TB_DIR)/files.f
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rxc_top_tb -j $(TOP_TB_THREADS) -O2 \
	  --Mdir $(TOP_TB_DIR)/obj -o Vrxc_top_tb -f $(TOP_TB_DIR)/files.f \
	  > $(TOP_TB_DIR)/build.log 2>&1 || (tail -40 $(TOP_TB_DIR)/build.log; exit 1)

top_tb_build: $(TOP_TB_BINARY)

# Every run, each with its own log and a time limit
top_tb_run: $(TOP_TB_BINARY)
	mkdir -p $(TOP_TB_DIR)/logs
	@status=0; \
	for run in $(TOP_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
	  log=$(TOP_TB_DIR)/logs/$$(echo $$run | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  timeout $(TOP_TB_TIMEOUT) $(TOP_TB_BINARY) $$args $(TOP_TB_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-48s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state run of one test in the simulator: make top_tb_sim TEST=csr SEED=9
# ----------------------------------------------------------------------------

TEST ?= workload
SEED ?= 1

top_tb_sim: $(TOP_TB_DIR)/files.f
	mkdir -p $(TOP_TB_DIR)/logs
	$(SIM) -f $(TOP_TB_DIR)/files.f --top rxc_top_tb --threads $(TOP_TB_THREADS) \
	  +test=$(TEST) +seed=$(SEED) $(TOP_TB_PERIOD) 2>&1 | tee $(TOP_TB_DIR)/logs/sim_$(TEST).log
