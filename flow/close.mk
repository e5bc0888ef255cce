# ============================================================================
# close.mk
# Closure round of the first stepping on its routed database
# ============================================================================

# The flow's routed base (base/6_final.odb) is the start; the round writes
# the flow variant close, whose 6_final.odb is the first stepping
# (FINAL_ODB, signoff/acq_engine.toml). In turn:
# - sign-off's extraction of the routed base alone (signoff run --only
#   parasitics with stage=base), which the round edits on;
# - flow/clock_trim.tcl, one session a corner: the arrivals below every tap
#   under each choice of its input cell and drive, and flow/clock_trim.py:
#   the choice of least register skew. Taps of one branch move each other
#   when several change, so the tables are measured again around the
#   first choice, and the second choice is the one made;
# - flow/eco_round.tcl with eco/close.tcl: the trim, setup sizing and hold
#   at 7.405 ns, an incremental route, then the stock final report and GDS,
#   and the round's own timing at each corner in each mode.
# The round reruns when the hash of the routed base's stages or of its own
# files changes.

CLOSE_ROOT    = $(WORK)/results/ihp-sg13g2/acq_engine/close
CLOSE_LOGS    = $(WORK)/logs/ihp-sg13g2/acq_engine/close
CLOSE_DIR     = $(BUILD)/close
CLOSE_SIGNOFF = $(BUILD)/signoff/acq_engine_routed
CLOSE_START   = $(RESULTS)/6_final.odb
CLOSE_ENGINE  = eco/close.tcl eco/common.tcl flow/eco_round.tcl flow/route_layers.tcl flow/close.mk \
                flow/clock_trim.tcl flow/clock_trim_procs.tcl flow/clock_trim.py \
                constraints/func.sdc constraints/shift.sdc
CLOSE_CELLS   = sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
CLOSE_TAPS    = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
close_orfs    = $(ORFS) FLOW_VARIANT=close

$(eval $(call stage_hash,close,$(STAMPS)/final.hash $(CLOSE_ENGINE)))
$(STAMPS)/close.hash: $(STAMPS)/final.hash

.PHONY: close
close: $(STAMPS)/close.done

$(STAMPS)/close.done: $(STAMPS)/close.hash $(STAMPS)/final.done
	mkdir -p $(CLOSE_DIR)
	signoff run signoff/acq_engine.toml --only parasitics -D build=$(BUILD_DIR) -D stage=base \
	  --out $(CLOSE_SIGNOFF) -j $(SIGNOFF_JOBS)
	for spef in $(SPEF_SLOW) $(SPEF_FAST); do test -f $(CLOSE_SIGNOFF)/parasitics/$$spef || \
	  { echo "close: no sign-off parasitics $$spef of the routed base"; exit 1; }; done
	apply=""; for round in 1 2; do \
	  pids=""; for corner in slow fast; do \
	    CORNER=$$corner TRIM_ODB=$(CLOSE_START) TRIM_SDC=$(RESULTS)/6_final.sdc TRIM_APPLY=$$apply \
	    TRIM_TABLE=$(CLOSE_DIR)/trim$${round}_$$corner.tsv CLOCK_BALANCE_CELLS="$(CLOSE_CELLS)" TRIM_TAP_CELLS="$(CLOSE_TAPS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	      $(OPENROAD) -log $(CLOSE_DIR)/trim$${round}_$$corner.log flow/clock_trim.tcl > /dev/null & pids="$$pids $$!"; \
	  done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  test $$failed = 0 || { echo "close: trim table $$round failed, see $(CLOSE_DIR)/trim$${round}_*.log"; exit 1; }; \
	  $(PYTHON) flow/clock_trim.py --slow $(CLOSE_DIR)/trim$${round}_slow.tsv --fast $(CLOSE_DIR)/trim$${round}_fast.tsv \
	    --cells "$(CLOSE_CELLS)" --tap-cells "$(CLOSE_TAPS)" --out $(CLOSE_DIR)/trim$${round}_choice.tsv \
	    > $(CLOSE_DIR)/trim$${round}_choice.txt || { cat $(CLOSE_DIR)/trim$${round}_choice.txt; exit 1; }; \
	  cat $(CLOSE_DIR)/trim$${round}_choice.txt; apply=$(CLOSE_DIR)/trim$${round}_choice.tsv; \
	done
	$(close_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=6_0_close \
	  ECO_STEP=edit ECO_START=$(CLOSE_START) ECO_SCRIPT=$(CURDIR)/eco/close.tcl \
	  ECO_SPEF_SLOW=$(CLOSE_SIGNOFF)/parasitics/$(SPEF_SLOW) ECO_SPEF_FAST=$(CLOSE_SIGNOFF)/parasitics/$(SPEF_FAST) \
	  CLOSE_TRIM_CHOICE=$(CLOSE_DIR)/trim2_choice.tsv
	$(close_orfs) do-6_report do-gds
	for corner in slow fast; do for mode in func shift; do \
	  $(close_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl \
	    RUN_LOG_NAME_STEM=6_9_close_$${mode}_$${corner} ECO_STEP=report ECO_MODE=$$mode ECO_CORNER=$$corner \
	    || exit 1; done; done
	grep -h "FLW-92[0-9][0-9]" $(CLOSE_LOGS)/6_0_close.log $(CLOSE_LOGS)/6_9_close_*.log
	cp $< $@
