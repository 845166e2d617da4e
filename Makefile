# ============================================================================
# Makefile
# Build, test and sign-off targets of Senigallia-RXC
# ============================================================================

.PHONY: all test bench model flow signoff handoff clean

all: flow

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

.PHONY: signoff-slice signoff-top check-tx-stages-final

signoff-slice:
	$(SIGNOFF) run signoff/rxc_slice.toml --out build/signoff/rxc_slice -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/rxc_top.toml --out build/signoff/rxc_top -j $(SIGNOFF_JOBS)

check-tx-stages-final:
	$(MAKE) check-tx-stages TX_NETLIST=build/rxc_top/results/asap7/rxc_top/base/6_final.v

# Every level is built to its views, then signed off one level at a time,
# the B0 ECO runs on the routed A0 levels and is signed off in turn, and
# the project's own checks run on the final layouts. Each step counts
# on its own, so a failing sign-off still leaves the other results.
SIGNOFF_STEPS = slice-final top-final handoff signoff-slice signoff-top \
                eco-slice eco-top check-eco-counts check-eco-counts-bad signoff-slice-b0 signoff-top-b0 \
                check-scan-slice check-scan-slice-bad check-scan-top check-scan-top-bad \
                check-xprop check-xprop-bad check-xprop-netlist \
                check-flat-timing check-flat-timing-bad check-port-clock check-port-clock-bad \
                check-vt check-vt-bad check-floorplan check-floorplan-bad \
                check-tx-stages-final check-tx-stages-bad check-ir-sum check-ir-sum-bad

signoff:
	scripts/run_checks.sh $(SIGNOFF_STEPS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, timing views by corner, netlist, parasitics and the
# constraints of both modes for each level, with a list of their checksums
HANDOFF_DIR = build/handoff

handoff: slice-final top-final
	@for level in rxc_slice rxc_top; do \
	  base=build/$$level/results/asap7/$$level/base; final=build/$$level/final; out=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$out; mkdir -p $$out; \
	  for file in $$final/$$level.gds $$final/$$level.lef $$final/$$level.def $$final/$${level}_SS.lib \
	              $$final/$${level}_TT.lib $$final/$${level}_FF.lib constraints/$${level}_func.sdc constraints/$${level}_shift.sdc; do \
	    test -s $$file || { echo "FAIL handoff: missing $$file"; exit 1; }; cp $$file $$out/; \
	  done; \
	  test -s $$base/6_final.v && cp $$base/6_final.v $$out/$$level.v || { echo "FAIL handoff: no netlist of $$level"; exit 1; }; \
	  test -s $$base/6_final.spef && cp $$base/6_final.spef $$out/$$level.spef || { echo "FAIL handoff: no parasitics of $$level"; exit 1; }; \
	  (cd $$out && sha256sum * > SHA256SUMS); \
	  echo "handoff $$level: $$(ls $$out | wc -l) files in $$out"; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS = model-test check-xprop check-xprop-bad \
           signoff-function-slice signoff-function-top \
           slice-place check-flow-slice early-slice check-xprop-netlist \
           check-scan-slice check-scan-slice-bad eq-slice-synth \
           slice-final check-flow-slice-route eq-slice-final \
           top-place check-flow-top early-top check-scan-top check-scan-top-bad \
           eq-top-synth top-final check-flow-top-route eq-top-final \
           check-floorplan check-floorplan-bad check-vt check-vt-bad \
           check-tx-stages-final check-tx-stages-bad check-ir-sum-bad

test:
	scripts/run_checks.sh $(CI_STEPS)

clean:
	rm -rf build/*
