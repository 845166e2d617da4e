# ============================================================================
# bench.mk
# Testbench targets of both levels
# ============================================================================

include tb/slice/bench.mk
include tb/top/bench.mk

.PHONY: bench bench-top

bench-top: top_tb_run

bench: bench-slice bench-top
