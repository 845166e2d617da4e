# ============================================================================
# Makefile
# Build, test and sign-off targets of Senigallia-RXC
# ============================================================================

.PHONY: all test bench model flow signoff handoff clean

all: flow

# Stepping whose databases the project's checks read (a0 or b0). The
# checks' -b0 targets set b0.
CHECK_STEPPING ?= a0

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include murphi/model.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/struct_checks.mk
include scripts/timing_checks.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Sign-off checks run in CI
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 2
CI_FUNCTION  ?= lock,design,bench,mutants,coverage

.PHONY: signoff-function-slice signoff-function-top early-slice early-top

signoff-function-slice:
	$(SIGNOFF) run signoff/rxc_slice.toml --only $(CI_FUNCTION) --out build/signoff/rxc_slice.function -j $(SIGNOFF_JOBS)

signoff-function-top:
	$(SIGNOFF) run signoff/rxc_top.toml --only $(CI_FUNCTION) --out build/signoff/rxc_top.function -j $(SIGNOFF_JOBS)

early-slice:
	$(SIGNOFF) run signoff/rxc_slice.toml --early build/rxc_slice/place/rxc_slice.def --out build/signoff/rxc_slice.early -j $(SIGNOFF_JOBS)

early-top:
	$(SIGNOFF) run signoff/rxc_top.toml --early build/rxc_top/place/rxc_top.def --out build/signoff/rxc_top.early -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

.PHONY: signoff-slice signoff-top

signoff-slice:
	$(SIGNOFF) run signoff/rxc_slice.toml --out build/signoff/rxc_slice -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/rxc_top.toml --out build/signoff/rxc_top -j $(SIGNOFF_JOBS)

# Every level is built to its views, then signed off one level at a time,
# the B0 ECO runs on the routed A0 levels and is signed off in turn, and
# the project's own checks run on the final layouts. Each step counts
# on its own, so a failing sign-off still leaves the other results. The
# sign-off runs stay in the layout lane, one after the other, because two
# at once may not fit in memory; the project's checks run beside them.
# Each check across the levels runs on the final layouts of both
# steppings: A0 once the top is closed, B0 once its ECO is done. The IR
# sum reads the sign-off reports, so it follows each stepping's two
# sign-off runs in the layout lane.
#
# The sign-off runs there take ten cores each: at two, the default of the
# function checks, a clean checkout's A0 slice took 45 minutes and the A0
# top over two hours (eighth pass), where a whole top run at ten took 65.
CI_SIGNOFF_CPUS ?= 0-11
CI_SIGNOFF_JOBS ?= 10

SIGNOFF_LANE_LAYOUT = $(call ci_lane,layout,$(CI_SIGNOFF_CPUS)) \
                      FLOW_THREADS=$(CI_FLOW_THREADS) ROUTE_THREADS=$(CI_ROUTE_THREADS) \
                      SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) \
                      slice-final top-final:slice-final close-top:top-final handoff-a0:close-top \
                      signoff-slice:slice-final signoff-top:close-top check-ir-sum \
                      eco-slice:slice-final eco-top:eco-slice,close-top check-eco-counts:eco-top \
                      signoff-slice-b0:eco-slice signoff-top-b0:eco-top check-ir-sum-b0 handoff-b0:eco-top

SIGNOFF_LANE_CHECKS = $(call ci_lane,checks,$(CI_LEVEL_CPUS)) TIMING_THREADS=$(CI_LEVEL_THREADS) \
                      check-xprop check-xprop-bad check-vt-bad check-floorplan-bad check-ir-sum-bad check-eco-counts-bad check-round-figures-bad \
                      check-reset-copies check-reset-copies-bad \
                      check-scan-slice:slice-final check-scan-slice-bad:slice-final \
                      check-xprop-netlist:slice-final \
                      check-scan-top:top-final check-scan-top-bad:top-final \
                      check-flat-timing:close-top check-flat-timing-bad:close-top \
                      check-port-clock:close-top check-port-clock-bad:close-top \
                      check-vt-final:close-top check-floorplan:top-final \
                      check-tx-stages-final:close-top check-tx-stages-bad:top-final \
                      check-flat-timing-b0:eco-top check-flat-timing-bad-b0:eco-top \
                      check-port-clock-b0:eco-top check-port-clock-bad-b0:eco-top \
                      check-vt-b0:eco-top check-tx-stages-b0:eco-top check-tx-stages-bad-b0:eco-top

signoff:
	scripts/run_checks.sh $(SIGNOFF_LANE_LAYOUT) $(SIGNOFF_LANE_CHECKS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, timing views by corner, netlist, parasitics and the
# constraints of both modes for each level of each stepping, with a list of
# their checksums. The A0 slice comes from the flow's final stages, the A0
# top from its closing ECO, B0 from the B0 ECO.
HANDOFF_DIR = build/handoff

.PHONY: handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

handoff-a0: slice-final close-top
	scripts/handoff.sh A0 rxc_slice $(slice_BASE) $(slice_FINAL_DIR) $(A0_PERIOD) $(HANDOFF_DIR)/a0/rxc_slice
	scripts/handoff.sh A0 rxc_top $(close_ECO_BASE) $(close_ECO_FINAL) $(A0_PERIOD) $(HANDOFF_DIR)/a0/rxc_top

handoff-b0: eco
	scripts/handoff.sh B0 rxc_slice $(slice_ECO_BASE) $(slice_ECO_FINAL) $(ECO_PERIOD) $(HANDOFF_DIR)/b0/rxc_slice
	scripts/handoff.sh B0 rxc_top $(top_ECO_BASE) $(top_ECO_FINAL) $(ECO_PERIOD) $(HANDOFF_DIR)/b0/rxc_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three lanes run side by side, each pinned to a CPU list of its own with
# fixed thread counts: the layout of both levels, the function checks of
# the sign-off command, and the checks of each placed or routed level. A
# step written STEP:NEEDED waits for the result of the step that it needs,
# in whichever lane that runs, and fails without running when that step
# failed. The check lanes never start a layout step themselves.
CI_LAYOUT_CPUS    ?= 0-7
CI_FUNCTION_CPUS  ?= 8-11
CI_LEVEL_CPUS     ?= 12-14

CI_FLOW_THREADS   ?= 4
CI_ROUTE_THREADS  ?= 8
CI_FUNCTION_JOBS  ?= 4
CI_LEVEL_THREADS  ?= 3

# The stage run of the equivalence check must give the synthesized netlist
# byte for byte, so both keep one thread count.
CI_SYNTH_THREADS  ?= 4

# Lane head: $(1) name, $(2) CPU list
ci_lane = --lane $(1) $(2) FLOW_CPUS=$(2) ROUTE_CPUS=$(2) SYNTH_CPUS=$(2) \
          EQ_CPUS=$(2) CHECKS_CPUS=$(2) STRUCT_CPUS=$(2) ECO_CPUS=$(2) \
          SYNTH_THREADS=$(CI_SYNTH_THREADS) EQ_THREADS=$(CI_SYNTH_THREADS)

# The top is synthesized again inside top-final, which brings the slice's
# views up to date first, so its equivalence waits for that step.
CI_LANE_LAYOUT   = $(call ci_lane,layout,$(CI_LAYOUT_CPUS)) \
                   FLOW_THREADS=$(CI_FLOW_THREADS) ROUTE_THREADS=$(CI_ROUTE_THREADS) \
                   slice-place slice-final:slice-place top-place:slice-final top-final:top-place \
                   close-top:top-final eq-top-synth:top-place eq-top-final:close-top

CI_LANE_FUNCTION = $(call ci_lane,function,$(CI_FUNCTION_CPUS)) SIGNOFF_JOBS=$(CI_FUNCTION_JOBS) \
                   signoff-function-top signoff-function-slice

CI_LANE_LEVEL    = $(call ci_lane,level,$(CI_LEVEL_CPUS)) \
                   FLOW_THREADS=$(CI_LEVEL_THREADS) SIGNOFF_JOBS=$(CI_LEVEL_THREADS) \
                   model-test check-xprop check-xprop-bad check-floorplan-bad check-vt-bad check-ir-sum-bad check-round-figures-bad \
                   check-reset-copies check-reset-copies-bad \
                   check-flow-slice:slice-place early-slice:slice-place check-xprop-netlist:slice-place \
                   check-scan-slice:slice-place check-scan-slice-bad:slice-place eq-slice-synth:slice-place \
                   check-flow-slice-route:slice-final eq-slice-final:slice-final \
                   check-flow-top:top-place early-top:top-place \
                   check-scan-top:top-place check-scan-top-bad:top-place \
                   check-floorplan:top-place check-vt:top-place check-tx-stages-bad:top-place \
                   check-flow-top-route:top-final check-tx-stages-final:close-top

test:
	scripts/run_checks.sh $(CI_LANE_LAYOUT) $(CI_LANE_FUNCTION) $(CI_LANE_LEVEL)

clean:
	rm -rf build/*
