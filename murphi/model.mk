# ============================================================================
# model.mk
# Murphi checks of the page protocol and context pipeline
# ============================================================================

MODEL_DIR     ?= build/models
MODEL_THREADS ?= 2
MODEL_CPUS    ?= 0,1
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# The page protocol at its second size: one slice with two flows
PROTOCOL_TWO_FLOWS = -e 's/^  SLICES        : 2;/  SLICES        : 1;/' \
                     -e 's/^  FLOWS         : 1;/  FLOWS         : 2;/'

# The pipeline as the specification first stated it, for its counterexamples
PIPELINE_FIRST_TEXT = -e 's/^  FIRST_TEXT        : false;/  FIRST_TEXT        : true;/'
PIPELINE_TEST_IN_U  = -e 's/^  SWEEP_TEST_IN_U   : false;/  SWEEP_TEST_IN_U   : true;/'
PIPELINE_NO_SWEEP   = -e 's/^    (kind = 0 -> (f = 0/    !idle \& (kind = 0 -> (f = 0/' \
                      -e 's/^    !init_busy$$/    false \& !init_busy/'
PIPELINE_NO_SKIP    = -e 's/^  SKIP_OPEN_SEGMENT : true;/  SKIP_OPEN_SEGMENT : false;/'

# The sweep and init not held off by a sweep or init of their flow in U
PIPELINE_NO_SKIP_U  = -e 's/^  SKIP_OPERATION_U  : true;/  SKIP_OPERATION_U  : false;/'

# ----------------------------------------------------------------------------
# Runner: NAME, SOURCE, SED EXPRESSIONS, EXPECTED LINE
# ----------------------------------------------------------------------------

define run_model
	@mkdir -p $(MODEL_DIR)
	sed $(if $(3),$(3),-e '') $(2) > $(MODEL_DIR)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	-timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	@grep -h "states, " $(MODEL_DIR)/$(1).log || true
	@grep -q "$(4)" $(MODEL_DIR)/$(1).log \
	  && echo "$(1): $(4)" \
	  || (echo "$(1): expected '$(4)', see $(MODEL_DIR)/$(1).log"; exit 1)
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-protocol model-pipeline model-counterexamples

model: model-protocol model-pipeline model-counterexamples

model-protocol:
	$(call run_model,page_protocol,murphi/page_protocol.m,,No error found)
	$(call run_model,page_protocol_two_flows,murphi/page_protocol.m,$(PROTOCOL_TWO_FLOWS),No error found)

model-pipeline:
	$(call run_model,context_pipeline,murphi/context_pipeline.m,,No error found)

# Each of these must still find its counterexample.
model-counterexamples:
	$(call run_model,pipeline_bypass,murphi/context_pipeline.m,$(PIPELINE_FIRST_TEXT) $(PIPELINE_NO_SWEEP),lead beat sees a stale context)
	$(call run_model,pipeline_sweep_window,murphi/context_pipeline.m,$(PIPELINE_TEST_IN_U),FLOW_INIT acts on a stale context)
	$(call run_model,pipeline_paused_segment,murphi/context_pipeline.m,$(PIPELINE_NO_SKIP),sweep closes on a stale context)
	$(call run_model,pipeline_operation_u,murphi/context_pipeline.m,$(PIPELINE_NO_SKIP_U),sweep closes on a stale context)
