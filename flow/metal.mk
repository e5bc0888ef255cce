# ============================================================================
# metal.mk
# CR-1 synthesis, metal change and sign-off
# ============================================================================

# The patched RTL (flow/cr1.mk, cr1-source) is synthesised as the flow
# variant cr1_synth, whose netlist is files.synth of signoff/acq_engine_m1.toml.
# The base netlist stays that of the first stepping. The metal change runs
# on the second stepping's routed database as the variant cr1, at 7.187 ns.

CR1_SYNTH_DIR = $(ECO_ROOT)/cr1_synth
CR1_DIR       = $(ECO_ROOT)/cr1
CR1_START     = $(ECO_ROOT)/eco/6_final.odb
CR1_RTL       = $(patsubst rtl/%,$(BUILD)/cr1/src/rtl/%,$(RTL_FILES))
CR1_ENGINE    = eco/cr1.tcl flow/metal_eco.tcl flow/route_layers.tcl flow/metal.mk constraints/func.sdc
CR1_ROUND     = $(subst eco,round,$(notdir $(shell readlink $(ECO_ROOT)/eco 2>/dev/null)))
CR1_SPEF_DIR  = $(SIGNOFF_DIR)/acq_engine_s2_$(CR1_ROUND)/parasitics

cr1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: cr1-synth cr1-eco cr1-changes cr1-changes-test signoff-m1 own-checks-m1

# ---------------------------------------------------------------- synthesis
cr1-synth: cr1-source
	$(cr1_orfs) FLOW_VARIANT=cr1_synth VERILOG_FILES="$(CR1_RTL)" do-yosys-canonicalize do-yosys

# ---------------------------------------------------------------- metal change
# Reruns when the start database, the script or the engine changes.
$(eval $(call stage_hash,cr1,$(CR1_START) $(CR1_ENGINE)))

cr1-eco: $(STAMPS)/cr1.done

$(STAMPS)/cr1.done: $(STAMPS)/cr1.hash
	@test -f $(CR1_START) || { echo "cr1: $(CR1_START) missing, run make eco first"; exit 1; }
	if [ -f $(CR1_SPEF_DIR)/$(SPEF_SLOW) ] && [ -f $(CR1_SPEF_DIR)/$(SPEF_FAST) ]; then \
	  spef="ECO_SPEF_SLOW=$(CR1_SPEF_DIR)/$(SPEF_SLOW) ECO_SPEF_FAST=$(CR1_SPEF_DIR)/$(SPEF_FAST)"; \
	else \
	  spef=""; echo "cr1: no sign-off parasitics in $(CR1_SPEF_DIR), the flow's extraction instead"; \
	  $(cr1_orfs) FLOW_VARIANT=cr1 CLK_ACQ_PERIOD=$(ECO_PERIOD) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_metal_extract ECO_STEP=extract ECO_START=$(CR1_START) || exit 1; \
	fi; \
	$(cr1_orfs) FLOW_VARIANT=cr1 CLK_ACQ_PERIOD=$(ECO_PERIOD) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_metal ECO_STEP=edit ECO_START=$(CR1_START) ECO_SCRIPT=$(CURDIR)/eco/cr1.tcl $$spef
	$(cr1_orfs) FLOW_VARIANT=cr1 CLK_ACQ_PERIOD=$(ECO_PERIOD) do-6_report do-gds
	cp $< $@

# ---------------------------------------------------------------- checks
cr1-changes:
	$(PYTHON) scripts/metal_changes.py --start $(CR1_START) --final $(CR1_DIR)/6_final.odb

# The count must fail on the bad case
cr1-changes-test:
	if $(PYTHON) scripts/metal_changes.py --start tests/cases/metal_added_cell/start.def \
	     --final tests/cases/metal_added_cell/final.def > /dev/null; then \
	  echo "cr1-changes-test: the added cell passed"; exit 1; fi; \
	echo "cr1-changes-test: the added cell failed"

# Scan shift through every chain with the flag flop on its chain, four-state
# reset on the patched netlist, the spares left and the change count.
own-checks-m1:
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(CR1_DIR)/6_final.odb CHECKS_DIR=$(BUILD)/checks_m1 || status=1; \
	$(MAKE) --no-print-directory stitched-netlist NETLIST_ODB=$(CR1_DIR)/6_final.odb CHECKS_DIR=$(BUILD)/checks_m1 && \
	  $(MAKE) --no-print-directory xprop XPROP_NETLIST=$(BUILD)/checks_m1/stitched.v CHECKS_DIR=$(BUILD)/checks_m1 || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(CR1_DIR)/6_final.odb CHECKS_DIR=$(BUILD)/checks_m1 \
	  CLOCK_SDC=$(CR1_DIR)/6_1_fill.sdc \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/acq_engine_m1/parasitics CLOCK_PERIOD=$(ECO_PERIOD) || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_ODB=$(CR1_DIR)/6_final.odb CHECKS_DIR=$(BUILD)/checks_m1 || status=1; \
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(CR1_DIR)/6_final.odb CLOCK_POWER_DIR=$(BUILD)/checks_m1/clock_power \
	  CLOCK_POWER_TSV=$(BUILD)/signoff/acq_engine_m1/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory cr1-changes || status=1; \
	exit $$status

# ---------------------------------------------------------------- sign-off
signoff-m1:
	status=0; \
	$(MAKE) --no-print-directory cr1-synth cr1-eco || exit 1; \
	signoff run signoff/acq_engine_m1.toml -D build=$(BUILD_DIR) --out $(BUILD)/signoff/acq_engine_m1 \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-m1 || status=1; \
	exit $$status
