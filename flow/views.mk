# ============================================================================
# views.mk
# Hand-off views of the routed steppings
# ============================================================================

VIEWS        = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_MAP    = $(PLATFORM_DIR)/sg13g2.map

# ---------------------------------------------------------------- steppings
STEPPING1_ODB    ?= $(FINAL_ODB)
STEPPING1_GDS    ?= $(FINAL_ODB:.odb=.gds)
STEPPING1_PERIOD ?= 7.405

# The ECO rounds write the second stepping's database. Another path can be
# given as ECO_ODB, and ECO_GDS if the GDS has another name.
ECO_ODB          ?= $(WORK)/results/ihp-sg13g2/acq_engine/eco/6_final.odb
ECO_GDS          ?= $(ECO_ODB:.odb=.gds)
STEPPING2_PERIOD ?= 7.187

# The metal change CR-1 on the second stepping, with its GDS beside it.
PATCHED_ODB      ?= $(WORK)/results/ihp-sg13g2/acq_engine/cr1/6_final.odb
PATCHED_GDS      ?= $(PATCHED_ODB:.odb=.gds)
PATCHED_PERIOD   ?= 7.187

VIEW_STEPPINGS = stepping1 stepping2 patched

# ---------------------------------------------------------------- one stepping
stepping1_odb    = $(STEPPING1_ODB)
stepping1_gds    = $(STEPPING1_GDS)
stepping1_period = $(STEPPING1_PERIOD)
stepping1_source = STEPPING1_ODB
stepping2_odb    = $(ECO_ODB)
stepping2_gds    = $(ECO_GDS)
stepping2_period = $(STEPPING2_PERIOD)
stepping2_source = ECO_ODB
patched_odb      = $(PATCHED_ODB)
patched_gds      = $(PATCHED_GDS)
patched_period   = $(PATCHED_PERIOD)
patched_source   = PATCHED_ODB

VIEW_STEPPING ?= stepping1
VIEW_ODB       = $($(VIEW_STEPPING)_odb)
VIEW_GDS       = $($(VIEW_STEPPING)_gds)
VIEW_PERIOD    = $($(VIEW_STEPPING)_period)
VIEW_SOURCE    = $($(VIEW_STEPPING)_source)
VIEW_DIR       = $(VIEWS)/$(VIEW_STEPPING)

VIEW_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(abspath $(VIEW_ODB)) VIEW_PERIOD=$(VIEW_PERIOD) \
           PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES)

.PHONY: views views-stepping1 views-stepping2 views-patched view-set view-inputs \
        view-checks view-check-lef view-check-model view-check-sdc

# All three databases or none: a missing one stops the target before any
# view is written.
views:
	@for stepping in $(VIEW_STEPPINGS); do \
	  $(MAKE) --no-print-directory view-inputs VIEW_STEPPING=$$stepping || exit 1; \
	done
	$(MAKE) --no-print-directory view-set VIEW_STEPPING=stepping1
	$(MAKE) --no-print-directory view-set VIEW_STEPPING=stepping2
	$(MAKE) --no-print-directory view-set VIEW_STEPPING=patched

views-stepping1 views-stepping2 views-patched: views-%:
	$(MAKE) --no-print-directory view-set VIEW_STEPPING=$*

view-inputs:
	@if [ -z "$(VIEW_ODB)" ]; then \
	  echo "views: no routed database for $(VIEW_STEPPING) (set $(VIEW_SOURCE))"; exit 1; fi
	@for file in $(VIEW_ODB) $(VIEW_GDS); do \
	  if [ ! -f $$file ]; then echo "views: $(VIEW_STEPPING) input $$file does not exist (set $(VIEW_SOURCE))"; exit 1; fi; \
	done

# ============================================================================
# Views of one stepping
# ============================================================================
# Each corner's parasitics, models and SDC come from sessions of their own:
# with several corners loaded, the fast model takes the slow clock-to-output
# and the port delays count from a register picked on mixed delays.

view-set: view-inputs
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	cp $(VIEW_GDS) $(VIEW_DIR)/acq_engine.gds
	$(VIEW_ENV) $(OPENROAD) -log $(VIEW_DIR)/logs/layout.log flow/views/layout_views.tcl
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=constraints/func.sdc \
	    $(OPENROAD) -log $(VIEW_DIR)/logs/model_$$corner.log flow/views/timing_model.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=constraints/$$mode.sdc \
	    $(OPENROAD) -log $(VIEW_DIR)/logs/sdc_$${mode}_$$corner.log flow/views/mode_sdc.tcl || exit 1; \
	done; done
	$(MAKE) --no-print-directory view-checks

# ============================================================================
# Checks of one stepping's views
# ============================================================================
# CHECK_LEF, CHECK_LIB_DIR, CHECK_MIN_LIB, CHECK_SDC_DIR, CHECK_CORNERS and
# CHECK_MODES put another view under test. CORNER in CHECK_MIN_LIB stands for
# the corner, and CHECK_MIN_LIB= times the late model alone.

CHECK_LEF     ?= $(VIEW_DIR)/acq_engine.lef
CHECK_LIB_DIR ?= $(VIEW_DIR)/lib
CHECK_MIN_LIB ?= $(CHECK_LIB_DIR)/acq_engine_CORNER_min.lib
CHECK_SDC_DIR ?= $(VIEW_DIR)/sdc
CHECK_CORNERS ?= $(VIEW_CORNERS)
CHECK_MODES   ?= $(VIEW_MODES)
CHECK_DIR     ?= $(VIEW_DIR)/checks

view-checks:
	status=0; \
	$(MAKE) --no-print-directory view-check-lef || status=1; \
	$(MAKE) --no-print-directory view-check-model || status=1; \
	$(MAKE) --no-print-directory view-check-sdc || status=1; \
	exit $$status

view-check-lef:
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/views_check_lef.py --lef $(CHECK_LEF) --gds $(VIEW_DIR)/acq_engine.gds \
	  --map $(LAYER_MAP) > $(CHECK_DIR)/lef.log; \
	status=$$?; tail -n 20 $(CHECK_DIR)/lef.log; exit $$status

# The block's slacks come from the database and the view's SPEF, the model's from
# one instance of the Liberty cell, late model with -max and early with -min,
# both in the func mode. The outputs are also swept over the late model's
# load axis.
view-check-model:
	mkdir -p $(CHECK_DIR)
	status=0; for corner in $(CHECK_CORNERS); do \
	  rm -f $(CHECK_DIR)/block_$$corner.tsv $(CHECK_DIR)/model_$$corner.tsv; \
	  common="VIEW_CORNER=$$corner VIEW_PERIOD=$(VIEW_PERIOD) VIEW_SDC=constraints/func.sdc VIEW_WORK=$(CHECK_DIR) \
	    VIEW_AXIS_LIB=$(abspath $(CHECK_LIB_DIR))/acq_engine_$$corner.lib"; \
	  env $$common VIEW_SIDE=block VIEW_ODB=$(abspath $(VIEW_ODB)) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_SPEF=$(VIEW_DIR)/spef/acq_engine_$$corner.spef VIEW_OUT=$(CHECK_DIR)/block_$$corner.tsv \
	    $(OPENROAD) -log $(CHECK_DIR)/block_$$corner.log scripts/views_port_timing.tcl || status=1; \
	  env $$common VIEW_SIDE=model VIEW_LIB=$(abspath $(CHECK_LIB_DIR))/acq_engine_$$corner.lib \
	    VIEW_MIN_LIB=$(if $(CHECK_MIN_LIB),$(abspath $(subst CORNER,$${corner},$(CHECK_MIN_LIB)))) \
	    VIEW_NETLIST=$(VIEW_DIR)/acq_engine.v VIEW_OUT=$(CHECK_DIR)/model_$$corner.tsv \
	    sta -no_init -no_splash -exit scripts/views_port_timing.tcl > $(CHECK_DIR)/model_$$corner.log 2>&1 || status=1; \
	  $(PYTHON) scripts/views_check_model.py $(CHECK_DIR)/block_$$corner.tsv $(CHECK_DIR)/model_$$corner.tsv \
	    --directions $(VIEW_DIR)/acq_engine.v --corner $$corner > $(CHECK_DIR)/model_$$corner.txt || status=1; \
	  tail -n 5 $(CHECK_DIR)/model_$$corner.txt; \
	done; exit $$status

# Each SDC view is read back at the corner at which it was written: the block
# with the project's SDC, and the view netlist with the view SDC in a fresh
# OpenSTA session.
view-check-sdc:
	mkdir -p $(CHECK_DIR)
	status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  name=$${mode}_$$corner; \
	  rm -f $(CHECK_DIR)/sdc_block_$$name.tsv $(CHECK_DIR)/sdc_view_$$name.tsv; \
	  common="VIEW_CORNER=$$corner VIEW_PERIOD=$(VIEW_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SPEF=$(VIEW_DIR)/spef/acq_engine_$$corner.spef"; \
	  env $$common VIEW_SIDE=block VIEW_ODB=$(abspath $(VIEW_ODB)) VIEW_SDC=constraints/$$mode.sdc \
	    VIEW_OUT=$(CHECK_DIR)/sdc_block_$$name.tsv \
	    $(OPENROAD) -log $(CHECK_DIR)/sdc_block_$$name.log scripts/views_sdc_timing.tcl || status=1; \
	  env $$common VIEW_SIDE=view VIEW_NETLIST=$(VIEW_DIR)/acq_engine.v \
	    VIEW_SDC=$(abspath $(CHECK_SDC_DIR))/acq_engine_$$name.sdc VIEW_OUT=$(CHECK_DIR)/sdc_view_$$name.tsv \
	    sta -no_init -no_splash -exit scripts/views_sdc_timing.tcl > $(CHECK_DIR)/sdc_view_$$name.log 2>&1 || status=1; \
	  grep '^FAIL' $(CHECK_DIR)/sdc_view_$$name.log; \
	  $(PYTHON) scripts/views_check_sdc.py $(CHECK_DIR)/sdc_block_$$name.tsv $(CHECK_DIR)/sdc_view_$$name.tsv \
	    --mode $$mode --corner $$corner > $(CHECK_DIR)/sdc_$$name.txt || status=1; \
	  tail -n 2 $(CHECK_DIR)/sdc_$$name.txt; \
	done; done; exit $$status
