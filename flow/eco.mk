# ============================================================================
# eco.mk
# Timing ECO rounds of the second stepping
# ============================================================================

# ============================================================================
# Post-route hold repair
# ============================================================================
# Runs after do-route on 5_3_fillcell.odb and writes 5_route.odb, so that it
# can run again on the same input. Extraction in a session of its own, one
# repair session per mode, then the router, then one timing session per mode
# on the result.

HOLD_STAGE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/post_route_hold.tcl

.PHONY: post-route-hold
post-route-hold:
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_extract HOLD_STEP=extract
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_func   HOLD_STEP=repair HOLD_MODE=func
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_shift  HOLD_STEP=repair HOLD_MODE=shift
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_route  HOLD_STEP=route
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_opens  HOLD_STEP=opens
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_reroute HOLD_STEP=reroute
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_report_func  HOLD_STEP=report HOLD_MODE=func
	$(HOLD_STAGE) RUN_LOG_NAME_STEM=5_4_hold_report_shift HOLD_STEP=report HOLD_MODE=shift
	@grep -h "FLW-910[124-8]" $(LOGS)/5_4_hold_*.log

# ============================================================================
# Timing ECO rounds
# ============================================================================
# eco/round1.tcl to eco/round3.tcl, those that exist, run in turn on the
# first stepping's 6_final.odb, which is read and never written. Round N is
# the flow variant ecoN: 6_1_fill.odb and .sdc from flow/eco_round.tcl, then
# the stock final report and GDS. The variant eco links to the last round,
# for sign-off (signoff/acq_engine_s2.toml). A round reruns when the hash of
# its start database, its script or the engine changes.

ECO_PERIOD  = 7.187
ECO_ROUNDS := $(patsubst eco/%.tcl,%,$(sort $(wildcard eco/round[1-3].tcl)))
ECO_ROOT    = $(WORK)/results/ihp-sg13g2/acq_engine
ECO_LOGS    = $(WORK)/logs/ihp-sg13g2/acq_engine
ECO_ENGINE  = eco/common.tcl flow/eco_round.tcl flow/route_layers.tcl flow/eco.mk constraints/func.sdc constraints/shift.sdc
# Parasitics of each round's edits: the sign-off parasitics of its start
# database, that is the first stepping's for the first round and the round
# before's sign-off (make signoff-second) for the others. Where that
# sign-off has not run (make eco alone), the round reads the flow's own
# extraction of its start database, which reads the slow corner about
# 0.1 ns optimistic.
SIGNOFF_DIR   = $(BUILD)/signoff
SPEF_SLOW     = slow_1p08V_125C.spef
SPEF_FAST     = fast_1p32V_m40C.spef
eco_spef_dir  = $(if $(filter 1,$(2)),$(SIGNOFF_DIR)/acq_engine/parasitics,$(SIGNOFF_DIR)/acq_engine_s2_$(word $(shell expr $(2) - 1),$(ECO_ROUNDS))/parasitics)

eco_variant = eco$(subst round,,$(1))
eco_orfs    = $(ORFS) FLOW_VARIANT=$(call eco_variant,$(1)) CLK_ACQ_PERIOD=$(ECO_PERIOD)

# $(1) round, $(2) start database, $(3) hash of the round before (if any),
# $(4) folder of the sign-off parasitics of the start database
define eco_round
$$(eval $$(call stage_hash,eco_$(1),$(3) $(2) eco/$(1).tcl $(ECO_ENGINE)))

$(STAMPS)/eco_$(1).done: $(STAMPS)/eco_$(1).hash
	@test -f $(2) || { echo "eco: $(2) missing, run make final first"; exit 1; }
	if [ -f $(4)/$(SPEF_SLOW) ] && [ -f $(4)/$(SPEF_FAST) ]; then \
	  spef="ECO_SPEF_SLOW=$(4)/$(SPEF_SLOW) ECO_SPEF_FAST=$(4)/$(SPEF_FAST)"; \
	  echo "eco $(1): sign-off parasitics of $(4)"; \
	else \
	  spef=""; echo "eco $(1): no sign-off parasitics in $(4), the flow's extraction instead"; \
	  $(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_extract ECO_STEP=extract ECO_START=$(2) || exit 1; \
	fi; \
	$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_STEP=edit ECO_START=$(2) ECO_SCRIPT=$(CURDIR)/eco/$(1).tcl $$$$spef
	$(call eco_orfs,$(1)) do-6_report do-gds
	for corner in slow fast; do for mode in func shift; do \
	  $(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl \
	    RUN_LOG_NAME_STEM=6_9_eco_$$$${mode}_$$$${corner} ECO_STEP=report ECO_MODE=$$$$mode ECO_CORNER=$$$$corner \
	    || exit 1; done; done
	cp $$< $$@
endef

eco_start = $(if $(filter 1,$(1)),$(FINAL_ODB),$(ECO_ROOT)/$(call eco_variant,$(word $(shell expr $(1) - 1),$(ECO_ROUNDS)))/6_final.odb)
eco_after = $(if $(filter 1,$(1)),,$(STAMPS)/eco_$(word $(shell expr $(1) - 1),$(ECO_ROUNDS)).hash)

$(foreach index,$(shell seq 1 $(words $(ECO_ROUNDS))),\
  $(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(call eco_start,$(index)),$(call eco_after,$(index)),$(call eco_spef_dir,$(word $(index),$(ECO_ROUNDS)),$(index)))))

ECO_LAST = $(lastword $(ECO_ROUNDS))

# One round, linked as the variant eco for its sign-off
.PHONY: $(addprefix eco-,$(ECO_ROUNDS)) eco-best
$(addprefix eco-,$(ECO_ROUNDS)): eco-%: $(STAMPS)/eco_%.done
	ln -sfn $(call eco_variant,$*) $(ECO_ROOT)/eco
	grep -h "FLW-92[0-9][0-9]" $(ECO_LOGS)/$(call eco_variant,$*)/6_*eco*.log

# Where no round passed its sign-off, the best one becomes the variant eco.
eco-best:
	best=$$($(PYTHON) scripts/eco_best.py --signoff-dir $(SIGNOFF_DIR) $(ECO_ROUNDS)) || exit 1; \
	ln -sfn $$(echo $$best | sed 's/round/eco/') $(ECO_ROOT)/eco; echo "eco: best round $$best"

.PHONY: eco eco-changes eco-changes-test
eco: $(foreach round,$(ECO_ROUNDS),$(STAMPS)/eco_$(round).done)
	@test -n "$(ECO_ROUNDS)" || { echo "eco: no eco/round*.tcl"; exit 1; }
	ln -sfn $(call eco_variant,$(ECO_LAST)) $(ECO_ROOT)/eco
	grep -h "FLW-920[1589]" $(foreach round,$(ECO_ROUNDS),$(ECO_LOGS)/$(call eco_variant,$(round))/6_*eco*.log)
	$(MAKE) --no-print-directory eco-changes

# Instances touched over all rounds against the first stepping
eco-changes:
	$(PYTHON) scripts/eco_changes.py --start $(FINAL_ODB) --final $(ECO_ROOT)/eco/6_final.odb

# The count must fail on each bad case
eco-changes-test:
	for case in tests/cases/eco_*; do \
	  if $(PYTHON) scripts/eco_changes.py --start $$case/start.tsv --final $$case/final.tsv; then \
	    echo "eco-changes-test: $$case passed"; exit 1; fi; done
