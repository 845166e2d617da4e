# ============================================================================
# Makefile
# Build, test and sign-off targets of Senigallia-RXC
# ============================================================================

.PHONY: all test lint bench model flow signoff clean

all: flow

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include murphi/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
