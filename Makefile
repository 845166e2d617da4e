# ============================================================================
# Makefile
# Build, test and sign-off targets of Senigallia-RXC
# ============================================================================

.PHONY: all test bench model flow signoff clean

all: flow

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include murphi/model.mk
-include flow/flow.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off checks run in CI
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 2
CI_FUNCTION  ?= lock,design,bench,mutants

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
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS = model-test check-xprop check-xprop-bad \
           signoff-function-slice signoff-function-top \
           slice-place check-flow-slice early-slice check-xprop-netlist \
           check-scan-slice check-scan-slice-bad eq-slice-synth eq-slice \
           slice-route slice-final check-flow-slice-route \
           top-place check-flow-top early-top check-scan-top check-scan-top-bad \
           eq-top-synth eq-top \
           check-floorplan check-floorplan-bad check-vt check-vt-bad

test:
	scripts/run_checks.sh $(CI_STEPS)

clean:
	rm -rf build/*
