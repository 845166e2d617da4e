# ============================================================================
# eco.mk
# B0 stepping: margin of A0 and the timing ECO
# ============================================================================

.PHONY: b0-margin

ECO_BUILD    := build/eco
ECO_EXE      ?= $(OPENROAD_EXE)
ECO_THREADS  ?= 3
ECO_CPUS     ?= 12-14
ECO_TIMEOUT  ?= 4h
ECO_PERIOD   ?= 666.67

# ----------------------------------------------------------------------------
# Routed A0 databases
# ----------------------------------------------------------------------------

# A0_SNAPSHOT names a copy of both routed levels, each with its flow
# results in base/ and its views in final/, in place of the build folder.
# Without it the A0 build's own stages make them, so that the ECO follows
# whichever routed A0 is current.
A0_SNAPSHOT    ?=
A0_SLICE_BASE  ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_slice/base,$(slice_BASE))
A0_SLICE_FINAL ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_slice/final,$(slice_FINAL_DIR))
A0_TOP_BASE    ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_top/base,$(close_ECO_BASE))
A0_TOP_FINAL   ?= $(if $(A0_SNAPSHOT),$(A0_SNAPSHOT)/rxc_top/final,$(close_ECO_FINAL))

# ----------------------------------------------------------------------------
# Margin of A0 at the B0 period
# ----------------------------------------------------------------------------

# Setup of each routed A0 level at SS with its extracted parasitics, in
# both modes. The top sees the slices through their SS timing view.
MARGIN_DIR   = $(ECO_BUILD)/margin
MARGIN_MODES ?= func shift

margin_libs_rxc_slice = $(call timing_slice_libs,SS)
margin_libs_rxc_top   = $(call timing_cells,SS) $(A0_SLICE_FINAL)/rxc_slice_SS.lib

# One session: $(1) level, $(2) base folder, $(3) mode
margin_step = MARGIN_LEVEL=$(1) MARGIN_MODE=$(3) MARGIN_DB=$(2)/6_final.odb MARGIN_SPEF=$(2)/6_final.spef \
	  MARGIN_SDC=constraints/$(1)_$(3).sdc MARGIN_LIBS="$(margin_libs_$(1))" MARGIN_PERIOD=$(ECO_PERIOD) \
	  MARGIN_REPORT=$(MARGIN_DIR)/$(1)_$(3).rpt \
	  timeout $(ECO_TIMEOUT) taskset -c $(ECO_CPUS) $(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) \
	  scripts/b0_margin.tcl > $(MARGIN_DIR)/$(1)_$(3).log 2>&1 || status=1; \
	  grep -E "^(b0_margin|FAIL)" $(MARGIN_DIR)/$(1)_$(3).log || \
	  { tail -5 $(MARGIN_DIR)/$(1)_$(3).log; echo "FAIL b0_margin $(1) $(3): no result"; status=1; };

b0-margin:
	@$(call timing_inputs,$(A0_SLICE_BASE)/6_final.odb $(A0_SLICE_BASE)/6_final.spef \
	  $(A0_TOP_BASE)/6_final.odb $(A0_TOP_BASE)/6_final.spef $(A0_SLICE_FINAL)/rxc_slice_SS.lib)
	@mkdir -p $(MARGIN_DIR)
	@status=0; \
	$(foreach mode,$(MARGIN_MODES),$(call margin_step,rxc_slice,$(A0_SLICE_BASE),$(mode))) \
	$(foreach mode,$(MARGIN_MODES),$(call margin_step,rxc_top,$(A0_TOP_BASE),$(mode))) \
	exit $$status

# ----------------------------------------------------------------------------
# ECO settings by step
# ----------------------------------------------------------------------------

# Each round may touch 5% of the level's instances and add 1%.
ECO_ROUNDS        ?= 3
ECO_TOUCH_PCT     ?= 5
ECO_ADD_PCT       ?= 1
ECO_SLVT_PCT      ?= 35

# Setup is repaired with 5 ps in hand on the round's extracted wires. Hold
# is repaired below 5 ps in the slice and below 2 ps in the top. With 5 ps
# there, each round's hold buffers took back setup on the transmit inputs,
# and with none a B0 round left a host ready input 0.46 ps short of hold at
# sign-off's fast corner. A cell keeps its flavour where its hold slack at the
# fast corner is under 10 ps, about what a faster flavour takes from a
# buffer there.
ECO_SETUP_MARGIN      ?= 5
ECO_HOLD_MARGIN_slice ?= 5
ECO_HOLD_MARGIN_top   ?= 2
ECO_VT_HOLD_GUARD ?= 10
ECO_SLEW_MARGIN   ?= 10
ECO_CAP_MARGIN    ?= 10

# B0's rounds extract their wires from the DEF with the open OpenROAD that
# sign-off runs (flow/common/extract_def.tcl)
EXTRACT_EXE ?= openroad

export ECO_PERIOD ECO_TOUCH_PCT ECO_ADD_PCT ECO_SLVT_PCT ECO_SETUP_MARGIN \
       ECO_VT_HOLD_GUARD ECO_SLEW_MARGIN ECO_CAP_MARGIN EXTRACT_EXE

# ----------------------------------------------------------------------------
# ECO levels
# ----------------------------------------------------------------------------

# Each ECO level builds under a flow folder of its own, so that the level's
# settings find the slice views that it is timed with and the finishing
# hooks write into that folder's levels.
B0_BUILD       := $(abspath build/b0)
A0_CLOSE_BUILD := $(abspath build/a0)

.PHONY: eco eco-slice eco-top close-top

# $(1) name of the run, $(2) part, $(3) level, $(4) routed base folder it
# starts from, $(5) flow folder, $(6) clock period in ps
define eco_level

$(1)_ECO_DIR   = $(5)/$(3)
$(1)_ECO_BASE  = $$($(1)_ECO_DIR)/results/asap7/$(3)/base
$(1)_ECO_FINAL = $$($(1)_ECO_DIR)/final
$(1)_ECO_LOGS  = $$($(1)_ECO_DIR)/eco

$(1)_ECO_MAKE = cd $$($(1)_ECO_DIR) && timeout $$(ECO_TIMEOUT) taskset -c $$(ECO_CPUS) \
  $$(MAKE) -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(FLOW_ROOT)/flow/$(2)/config.mk \
  FLOW_BUILD=$(5) FLOW_NETLIST=$$(abspath $(4))/6_final.v \
  FLOW_SDC=$$(FLOW_ROOT)/constraints/$(3)_func.sdc WORK_HOME=$$($(1)_ECO_DIR) FLOW_LEVEL=$(3) \
  NUM_CORES=$$(ECO_THREADS) ECO_PERIOD=$(6) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN_$(2)) \
  ECO_DEF_PARASITICS=$$(or $$($(1)_ECO_DEF_PARASITICS),0) \
  ECO_VIEW_PROPOSALS=$$(or $$($(1)_ECO_VIEW_PROPOSALS),0) \
  ECO_REPAIR_TCL=$$($(1)_ECO_REPAIR_TCL) \
  $$(FINAL_SETTINGS) $$($(2)_ROUTE_SETTINGS)

# Start: the routed database, its outline, and constraints that set the
# period before the level's own are read
$$($(1)_ECO_BASE)/eco_0.odb: $(4)/6_final.odb
	test -s $(4)/6_final.def || { echo "missing routed DEF $(4)/6_final.def"; exit 1; }
	mkdir -p $$($(1)_ECO_BASE) $$($(1)_ECO_FINAL) $$($(1)_ECO_LOGS)
	awk '/^DIEAREA/ {printf "export DIE_AREA  = %g %g %g %g\nexport CORE_AREA = %g %g %g %g\n", \
	  $$$$3/1000, $$$$4/1000, $$$$7/1000, $$$$8/1000, $$$$3/1000, $$$$4/1000, $$$$7/1000, $$$$8/1000; exit}' \
	  $(4)/6_final.def > $$($(1)_ECO_DIR)/outline.mk
	printf 'set ::core_period %s\nsource %s\n' $(6) $$(FLOW_ROOT)/constraints/$(3)_func.sdc \
	  > $$($(1)_ECO_BASE)/eco_0.sdc
	ln -sfn $$(abspath $(4))/6_final.odb $$@

# Rounds, until setup and hold are met or the rounds run out. Each round
# writes its counts, and one over the limits stops the ECO.
$$($(1)_ECO_BASE)/6_1_fill.odb: $$($(1)_ECO_BASE)/eco_0.odb eco/eco_round.tcl eco/slack_view.tcl \
  eco/view_proposals.tcl eco/round_figures.awk flow/common/extract_def.tcl $$($(1)_ECO_REPAIR_TCL)
	rm -f $$($(1)_ECO_LOGS)/round_*.counts.tsv $$($(1)_ECO_LOGS)/round_*.discarded.tsv $$($(1)_ECO_BASE)/eco_[1-9]*.odb
	last=0; for round in $$$$(seq 1 $$(or $$($(1)_ECO_ROUNDS),$$(ECO_ROUNDS))); do \
	  test $$$$round -eq 1 || cp $$($(1)_ECO_BASE)/eco_0.sdc $$($(1)_ECO_BASE)/eco_$$$$((round - 1)).sdc; \
	  ($$($(1)_ECO_MAKE) ECO_ROUND=$$$$round ECO_INPUT=eco_$$$$((round - 1)) ECO_OUTPUT=eco_$$$$round \
	    ECO_DIR=$$($(1)_ECO_LOGS) RUN_SCRIPT=$$(FLOW_ROOT)/eco/eco_round.tcl RUN_LOG_NAME_STEM=eco_round_$$$$round run) \
	    > $$($(1)_ECO_LOGS)/round_$$$$round.log 2>&1; \
	  counts=$$($(1)_ECO_LOGS)/round_$$$$round.counts.tsv; \
	  if [ ! -s $$$$counts ] || [ ! -s $$($(1)_ECO_BASE)/eco_$$$$round.odb ]; then \
	    grep -E "ERROR|Error" $$($(1)_ECO_LOGS)/round_$$$$round.log | tail -5; echo "ECO round $$$$round of $(3) failed"; exit 1; fi; \
	  python3 $$(FLOW_ROOT)/scripts/check_eco_counts.py $$$$counts || exit 1; \
	  lost=0; awk -F'\t' -f $$(FLOW_ROOT)/eco/round_figures.awk -v test=lost $$$$counts; \
	  case $$$$? in 0) lost=1 ;; 1) ;; *) echo "ECO round $$$$round of $(3): no figures in $$$$counts"; exit 1 ;; esac; \
	  if [ "$$($(1)_ECO_KEEP_BEST)" = 1 ] && [ $$$$lost = 1 ]; then \
	    mv $$$$counts $$($(1)_ECO_LOGS)/round_$$$$round.discarded.tsv; \
	    echo "ECO round $$$$round of $(3) lost setup slack by its figures: not kept, and the rounds stop"; \
	    test $$$$last -gt 0 || { echo "no ECO round of $(3) gained"; exit 1; }; break; fi; \
	  last=$$$$round; \
	  awk -F'\t' -f $$(FLOW_ROOT)/eco/round_figures.awk -v test=met $$$$counts; \
	  case $$$$? in 0) break ;; 1) ;; *) echo "ECO round $$$$round of $(3): no figures in $$$$counts"; exit 1 ;; esac; \
	done; \
	cp $$($(1)_ECO_BASE)/eco_0.sdc $$($(1)_ECO_BASE)/6_1_fill.sdc; \
	cp $$($(1)_ECO_BASE)/eco_$$$$last.full.sdc $$($(1)_ECO_BASE)/6_final.sdc; \
	cp $$($(1)_ECO_BASE)/eco_$$$$last.odb $$@

# Final report, parasitics and stream-out, as in the layout flow. A level
# whose rounds changed nothing has the start's DEF, and takes the start's
# GDS as well, which differs from a new stream-out only in its time stamps:
# the level is then the same files as the one it started from, and a
# parent's sign-off finds the run that judged them (the B0 slice, whose
# rounds changed no cell, is the signed-off A0 slice).
$$($(1)_ECO_BASE)/6_final.odb: $$($(1)_ECO_BASE)/6_1_fill.odb
	rm -f $$@ $$($(1)_ECO_BASE)/6_final.spef
	$$($(1)_ECO_MAKE) do-6_report > $$($(1)_ECO_FINAL)/final.log 2>&1 || \
	  { grep -E "ERROR" $$($(1)_ECO_FINAL)/final.log | tail -3; echo "final report of the ECO's $(3) failed"; test -s $$@ || exit 1; }
	grep -E "^(setup|hold) slack|^tns" $$($(1)_ECO_FINAL)/timing.rpt || true

$$($(1)_ECO_FINAL)/$(3).gds: $$($(1)_ECO_BASE)/6_final.odb
	$$($(1)_ECO_MAKE) do-gds > $$($(1)_ECO_FINAL)/gds.log 2>&1 || { tail -20 $$($(1)_ECO_FINAL)/gds.log; exit 1; }
	cp $$($(1)_ECO_BASE)/6_final.def $$($(1)_ECO_FINAL)/$(3).def
	if cmp -s $$($(1)_ECO_BASE)/6_final.def $(4)/6_final.def; then \
	  echo "$(3): the rounds left the layout as it was; its GDS is the start's"; cp $(4)/6_final.gds $$@; \
	else cp $$($(1)_ECO_BASE)/6_final.gds $$@; fi

# Abstract and timing views, one session a corner, from the final SDC
# without the driving cells, as in the layout flow
$$($(1)_ECO_FINAL)/$(3).lef: $$($(1)_ECO_FINAL)/$(3).gds $$(STAGE_COMMON)/abstract.tcl $$(STAGE_COMMON)/abstract_pins.py
	sed '/^set_driving_cell/d' $$($(1)_ECO_BASE)/6_final.sdc > $$($(1)_ECO_BASE)/6_views.sdc
	for view in $$(VIEW_CORNERS); do \
	  name=$$$${view%%:*}; rest=$$$${view#*:}; corner=$$$${rest%%:*}; libs=$$$${rest#*:}; \
	  $$($(1)_ECO_MAKE) CORNERS=$$$$corner VIEW_NAME=$$$$name \
	    "$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES=\$$$$($$$${libs}_NLDM_LIB_FILES) \$$$$(ADDITIONAL_LIBS)" \
	    RUN_SCRIPT=$$(STAGE_COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$name run \
	    > $$($(1)_ECO_FINAL)/abstract_$$$$name.log 2>&1 || { tail -20 $$($(1)_ECO_FINAL)/abstract_$$$$name.log; exit 1; }; \
	  test -s $$($(1)_ECO_FINAL)/$(3)_$$$$name.lib || { tail -20 $$($(1)_ECO_FINAL)/abstract_$$$$name.log; exit 1; }; \
	done
	rm -f $$($(1)_ECO_BASE)/6_views.sdc
	python3 $$(STAGE_COMMON)/abstract_pins.py $$@

endef

# Parasitics of a round: every round extracts the wires from the routed
# DEF as sign-off does (eco_round.tcl).
close_ECO_DEF_PARASITICS = 1
slice_ECO_DEF_PARASITICS = 1
top_ECO_DEF_PARASITICS   = 1

# B0's rounds also take the moves and sizes that sign-off's view proposes
# for the paths that it fails (eco/view_proposals.tcl gives the reason):
# after run R of the seventh pass, host3_wready and host3_bvalid still
# detoured 100 um west and back, and the transmit hops ran through BUFx3
# repeaters on 20 to 30 fF, paths that the layout tool's repair did not
# see fail.
close_ECO_VIEW_PROPOSALS = 1
slice_ECO_VIEW_PROPOSALS = 1
top_ECO_VIEW_PROPOSALS   = 1

# A round that ends with less setup slack than it began with, by
# sign-off's view of the round (eco/slack_view.tcl) or else by its own
# timing, is not kept, and the rounds stop there: run M of the seventh
# pass kept a third round that went from -12.6 to -37.1 ps by its own
# timing, after its repair had taken the wires off 4,820 nets, and the
# tenth pass's A0 closing, on its database's own extraction and without
# sign-off's view, took the top from -14.0 to -110.7 ps in its first round.
# The B0 top's repair takes group merge 1's host outputs at the flat
# check's budgets (eco/top_b0_repair.tcl gives the figures).
top_ECO_REPAIR_TCL = $(FLOW_ROOT)/eco/top_b0_repair.tcl

close_ECO_KEEP_BEST = 1
slice_ECO_KEEP_BEST = 1
top_ECO_KEEP_BEST   = 1

# The B0 top takes up to eight rounds: each round stays within the limits,
# and with sign-off's view among those choosing the cells, its first three
# rounds gained 11.7, 4.2 and 2.4 ps in that view (seventh pass, run R).
# A round that loses stops them; there the fourth lost 2.0 ps.
top_ECO_ROUNDS   = 8
close_ECO_ROUNDS = 8

# A0 closing: the top's last misses at sign-off are fixed by the same
# rounds on its routed database at A0's own period. The flow's repairs price
# the top's wires apart from its final extraction and left it a few ps
# short at sign-off (the fifth pass's -10.4 ps in the flow and one transmit
# hop at -1.6 ps at sign-off in the sixth); each round here times the
# extracted wires afresh. The rounds are timed with the A0 slice's views,
# which the folder takes by a link.
A0_PERIOD ?= 694.44
$(eval $(call eco_level,close,top,rxc_top,$(top_BASE),$(A0_CLOSE_BUILD),$(A0_PERIOD)))

$(A0_CLOSE_BUILD)/rxc_slice/final: | $(slice_FINAL_DIR)/rxc_slice.lef
	mkdir -p $(A0_CLOSE_BUILD)/rxc_slice
	ln -sfn $(abspath $(slice_FINAL_DIR)) $@

$(close_ECO_BASE)/6_1_fill.odb: | $(A0_CLOSE_BUILD)/rxc_slice/final

close-top: $(close_ECO_FINAL)/rxc_top.lef

# B0: both levels at the B0 period, the slice from its routed A0 database
# and the top from the closed A0 top
$(eval $(call eco_level,slice,slice,rxc_slice,$(A0_SLICE_BASE),$(B0_BUILD),$(ECO_PERIOD)))
$(eval $(call eco_level,top,top,rxc_top,$(A0_TOP_BASE),$(B0_BUILD),$(ECO_PERIOD)))

# The top's rounds time the slices by the B0 slice's views
$(top_ECO_BASE)/6_1_fill.odb: $(slice_ECO_FINAL)/rxc_slice.lef

eco-slice: $(slice_ECO_FINAL)/rxc_slice.lef

eco-top: eco-slice $(top_ECO_FINAL)/rxc_top.lef

eco: eco-slice eco-top

# ----------------------------------------------------------------------------
# Sign-off of the B0 levels
# ----------------------------------------------------------------------------

.PHONY: signoff-slice-b0 signoff-top-b0

# The B0 slice's [frozen] start: the routed A0 slice as the open OpenROAD's
# database (eco/write_start_db.tcl says why not its DEF)
B0_SLICE_START := build/b0/rxc_slice/start/rxc_slice.odb

$(B0_SLICE_START): $(A0_SLICE_FINAL)/rxc_slice.def eco/write_start_db.tcl
	@mkdir -p $(dir $@); rm -f $@ $@.new
	START_LEFS="$(TIMING_CELL_LEFS)" START_DEF=$< START_DB=$@.new \
	  timeout 10m $(EXTRACT_EXE) -exit -no_init eco/write_start_db.tcl > $(@:.odb=.log) 2>&1 && \
	  test -s $@.new && mv $@.new $@ || \
	  { tail -5 $(@:.odb=.log); echo "FAIL $@: no start database from $<"; exit 1; }

signoff-slice-b0: $(B0_SLICE_START)
	$(SIGNOFF) run signoff/rxc_slice_b0.toml --out build/signoff/rxc_slice_b0 -j $(SIGNOFF_JOBS)

signoff-top-b0:
	$(SIGNOFF) run signoff/rxc_top_b0.toml --out build/signoff/rxc_top_b0 -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Change counts of the rounds
# ----------------------------------------------------------------------------

.PHONY: check-eco-counts check-eco-counts-bad

# Every round record of both B0 levels and of the A0 top's closing; none
# at all fails
check-eco-counts:
	@records="$(wildcard $(slice_ECO_LOGS)/round_*.counts.tsv $(top_ECO_LOGS)/round_*.counts.tsv $(close_ECO_LOGS)/round_*.counts.tsv)"; \
	python3 scripts/check_eco_counts.py $$records

# A round over both limits must fail on each of them
check-eco-counts-bad:
	@mkdir -p $(ECO_BUILD)
	@python3 scripts/check_eco_counts.py tests/cases/eco_counts_over.tsv > $(ECO_BUILD)/eco_counts_bad.log 2>&1; \
	status=$$?; cat $(ECO_BUILD)/eco_counts_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL eco_counts round 1: touched 4000 over 3635" $(ECO_BUILD)/eco_counts_bad.log && \
	   grep -q "^FAIL eco_counts round 1: added 800 over 727" $(ECO_BUILD)/eco_counts_bad.log; then \
	  echo "PASS check-eco-counts-bad: the round over its limits fails on both"; \
	else echo "FAIL check-eco-counts-bad: the round over its limits was not caught"; exit 1; fi

# The round tests: a round that lost slack in sign-off's view, although its
# own timing gained, must read as lost; a record without figures must stop
# both tests
.PHONY: check-round-figures-bad

check-round-figures-bad:
	@status=0; \
	awk -F'\t' -f eco/round_figures.awk -v test=lost tests/cases/eco_round_lost.tsv; lost=$$?; \
	awk -F'\t' -f eco/round_figures.awk -v test=met tests/cases/eco_round_no_figures.tsv 2>/dev/null; met=$$?; \
	awk -F'\t' -f eco/round_figures.awk -v test=lost tests/cases/eco_round_no_figures.tsv 2>/dev/null; nolost=$$?; \
	if [ $$lost -eq 0 ] && [ $$met -eq 2 ] && [ $$nolost -eq 2 ]; then \
	  echo "PASS check-round-figures-bad: the lost round is caught and a record without figures stops both tests"; \
	else echo "FAIL check-round-figures-bad: lost $$lost, no figures $$met and $$nolost"; exit 1; fi
