# ============================================================================
# tools.mk
# Tool commands used by the make targets
# ============================================================================

# Simulation
SIM          ?= poppy sim
VERILATE     ?= poppy verilate

# Synthesis, place and route, equivalence
SYNTH        ?= gatesyn
PNR          ?= $(shell command -v laypnr)
EQCHECK      ?= eqcheck

# Sign-off
SIGNOFF      ?= signoff

# Synthesis rules
include tools/synth.mk

# Equivalence rules
include tools/eqcheck.mk
