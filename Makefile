# ============================================================================
# Makefile
# Implementation flow and checks of the acquisition engine
# ============================================================================

BUILD_DIR ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PYTHON    ?= python3

BUILD   := $(abspath $(BUILD_DIR))
WORK    := $(BUILD)/orfs
STAMPS  := $(BUILD)/stamps
RESULTS := $(WORK)/results/ihp-sg13g2/acq_engine/base
LOGS    := $(WORK)/logs/ihp-sg13g2/acq_engine/base
REPORTS := $(WORK)/reports/ihp-sg13g2/acq_engine/base

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS    = $(foreach m,256x48 256x32 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)
PYTHON_EXE  ?= /opt/eda/bin/python3

export FLOW_HOME PDK_ROOT

# The platform lists sg13g2_slgcp_1 in DONT_USE_CELLS, but the RTL instantiates
# it for every clock gate, so the list is given here without it.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK) \
         NUM_CORES=$(NUM_CORES) \
         VERILOG_FILES="$(abspath $(RTL_FILES))" \
         DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

SETTINGS   = flow/config.mk flow/floorplan.mk
SDC        = constraints/func.sdc constraints/shift.sdc
FLOORPLAN  = flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/grid_check.tcl flow/tracks.tcl flow/fastroute.tcl
PLACEMENT  = flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_plan.py flow/port_buffers.tcl flow/supply_connect.tcl flow/macro_pins.tcl
CHECKS     = flow/place_check.tcl flow/pictures.py scripts/check_floorplan.py
CLOCK_TREE = flow/backend.mk flow/cts_macros_off.tcl flow/clock_taps.tcl flow/clock_repeat.tcl flow/clock_reach.tcl flow/clock_fanout.tcl flow/clock_balance.tcl flow/macro_clock.tcl \
             flow/cts_post.tcl flow/shift_hold.tcl flow/scan_restitch.tcl
ROUTING    = flow/route.mk flow/global_route.tcl
HOLD       = flow/post_route_hold.tcl flow/spef_open.tcl flow/macro_pin_eco.tcl flow/route_layers.tcl flow/route.mk
FINAL      = flow/route.mk

.PHONY: all synth size floorplan place cts route hold final views routed-picture ci clean FORCE
all: place

# ============================================================================
# Stage stamps
# ============================================================================
# A stage reruns when the hash of its inputs changes, whatever the file dates.
# Each hash covers the files, the RTL list and the hash of the stage before.
# The list names the files relative to the checkout, so that a checkout
# elsewhere finds its stages up to date.

define stage_hash
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(RTL_FILES)"; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,synth,$(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc))
$(eval $(call stage_hash,floorplan,$(STAMPS)/synth.hash $(SETTINGS) $(SDC) $(FLOORPLAN)))
$(eval $(call stage_hash,place,$(STAMPS)/floorplan.hash $(SETTINGS) $(SDC) $(PLACEMENT) $(CHECKS)))
$(eval $(call stage_hash,cts,$(STAMPS)/place.hash $(SETTINGS) $(CLOCK_TREE)))
$(eval $(call stage_hash,route,$(STAMPS)/cts.hash $(SETTINGS) $(ROUTING)))
$(eval $(call stage_hash,hold,$(STAMPS)/route.hash $(SETTINGS) $(HOLD) $(SDC)))
$(eval $(call stage_hash,final,$(STAMPS)/hold.hash $(SETTINGS) $(FINAL)))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/place.hash:     $(STAMPS)/floorplan.hash
$(STAMPS)/cts.hash:       $(STAMPS)/place.hash
$(STAMPS)/route.hash:     $(STAMPS)/cts.hash
$(STAMPS)/hold.hash:      $(STAMPS)/route.hash
$(STAMPS)/final.hash:     $(STAMPS)/hold.hash

# ============================================================================
# Synthesis
# ============================================================================

synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# Writes flow/floorplan.mk from the measured area. Run it when the RTL has
# grown or shrunk, and commit the result.
size: $(STAMPS)/synth.done
	RESULTS_DIR=$(RESULTS) FLOW_DIR=$(CURDIR)/flow $(OPENROAD) -log $(BUILD)/size.log flow/size.tcl

# ============================================================================
# Floorplan, macros, pins and power grid
# ============================================================================

floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	cp $< $@

# ============================================================================
# Placement, scan stitching and checks
# ============================================================================

place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	$(MAKE) --no-print-directory place-checks
	cp $< $@

.PHONY: place-checks
place-checks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_9_check_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_9_check_shift CHECK_MODE=shift
	@if grep -n "STA-[0-9]*.*not found" $(LOGS)/3_9_check_*.log $(LOGS)/2_1_floorplan.log; then \
	  echo "place-checks: a constraint matches nothing"; exit 1; fi
	$(CHECK_FLOORPLAN)
	$(MAKE) --no-print-directory pictures

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/config.mk \
                    --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def \
                    --chains $(REPORTS)/scan_chains.rpt

.PHONY: pictures
pictures:
	$(PYTHON_EXE) flow/pictures.py --def $(RESULTS)/3_place.def --out $(BUILD) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# ============================================================================
# Clock tree, routing and final views (stock stages)
# ============================================================================

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $< $@

# Global route alone, to judge congestion and timing before detailed routing.
.PHONY: grt
grt: $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	cp $< $@

# Hold repair on the extracted routed database in both modes, then an
# incremental route (flow/eco.mk). It rewrites 5_route.odb from 5_3_fillcell.odb.
hold: $(STAMPS)/hold.done

$(STAMPS)/hold.done: $(STAMPS)/hold.hash $(STAMPS)/route.done
	$(MAKE) --no-print-directory post-route-hold
	cp $< $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/hold.done
	$(ORFS) do-final
	$(ORFS) do-gds
	cp $< $@

# The routed layout for the run records, drawn from the GDS: the first
# stepping's, or another as ROUTED_GDS (the README's is the CR-1 layout's).
ROUTED_GDS ?= $(FINAL_ODB:.odb=.gds)
routed-picture:
	@test -f $(ROUTED_GDS) || { echo "routed-picture: $(ROUTED_GDS) missing"; exit 1; }
	$(PYTHON_EXE) flow/routed_picture.py --gds $(ROUTED_GDS) \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(BUILD)/routed.png

# ============================================================================
# Sign-off
# ============================================================================
# From a clean checkout: the flow to GDS, the whole signoff run in both modes
# and at both corners, then the project's own checks on the final database.
# Hours long: not part of CI. SIGNOFF_ARGS=--record renews runs/signoff.csv.

SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_ARGS ?=
# The first stepping is the closure round's database (flow/close.mk).
FINAL_ODB     = $(CLOSE_ROOT)/6_final.odb

.PHONY: signoff signoff-first signoff-second own-checks own-checks-second
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-first || status=1; \
	$(MAKE) --no-print-directory signoff-second || status=1; \
	$(MAKE) --no-print-directory signoff-m1 || status=1; \
	exit $$status

# First stepping at 7.405 ns: the routed base and its closure round
signoff-first: close
	status=0; \
	signoff run signoff/acq_engine.toml -D build=$(BUILD_DIR) --out $(BUILD)/signoff/acq_engine \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Second stepping at 7.187 ns. Each ECO round edits on the sign-off
# parasitics of its start database (the flow's own extraction reads the slow
# corner about 0.1 ns optimistic) and is signed off whole with
# signoff/acq_engine_s2.toml; the next round starts from it only if it did
# not pass. Where none passes, the best round is the stepping's database.
FIRST_SPEF = $(BUILD)/signoff/acq_engine/parasitics
# SIGNOFF OPEN also exits 0, so a round counts as passed on its verdict.
SIGNOFF_PASSED = $(PYTHON) -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')"

signoff-second:
	@test -f $(FIRST_SPEF)/slow_1p08V_125C.spef || { echo "signoff-second: run signoff-first first"; exit 1; }
	@test -n "$(ECO_ROUNDS)" || { echo "signoff-second: no eco/round*.tcl"; exit 1; }
	status=1; passed=""; \
	for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory eco-$$round || break; \
	  signoff run signoff/acq_engine_s2.toml -D build=$(BUILD_DIR) --out $(BUILD)/signoff/acq_engine_s2_$$round \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  if $(SIGNOFF_PASSED) $(BUILD)/signoff/acq_engine_s2_$$round/report.json; then status=0; passed=$$round; break; fi; \
	done; \
	if [ -z "$$passed" ]; then $(MAKE) --no-print-directory eco-best || status=1; fi; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	$(MAKE) --no-print-directory own-checks-second $${passed:+SECOND_SPEF=$(BUILD)/signoff/acq_engine_s2_$$passed/parasitics \
	  SECOND_POWER=$(BUILD)/signoff/acq_engine_s2_$$passed/power/instances.tsv} || status=1; \
	exit $$status

# Scan shift through every chain, four-state reset simulation, register skew,
# insertion and SRAM clock offset, and utilization as the plan defines it,
# all on the final database. Each runs; the target fails if any failed.
own-checks: close
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory stitched-netlist NETLIST_ODB=$(FINAL_ODB) && \
	  $(MAKE) --no-print-directory xprop XPROP_NETLIST=$(CHECKS_DIR)/stitched.v || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_ODB) CLOCK_SDC=$(dir $(FINAL_ODB))6_1_fill.sdc \
	  CLOCK_SPEF_DIR=$(FIRST_SPEF) || status=1; \
	$(MAKE) --no-print-directory clock-report-test CLOCK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(FINAL_ODB) || status=1; \
	$(CHECK_FLOORPLAN) || status=1; \
	exit $$status

# The ECO keeps the tree and the chains: scan shift and the four-state reset
# simulation again on the second stepping's netlist.
ECO_ODB ?= $(WORK)/results/ihp-sg13g2/acq_engine/eco/6_final.odb
SECOND_SPEF  ?=
SECOND_POWER ?= $(BUILD)/signoff/acq_engine_s2/power/instances.tsv

own-checks-second:
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(ECO_ODB) CHECKS_DIR=$(BUILD)/checks_second || status=1; \
	$(MAKE) --no-print-directory stitched-netlist NETLIST_ODB=$(ECO_ODB) CHECKS_DIR=$(BUILD)/checks_second && \
	  $(MAKE) --no-print-directory xprop XPROP_NETLIST=$(BUILD)/checks_second/stitched.v CHECKS_DIR=$(BUILD)/checks_second || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_ODB) CLOCK_SDC=$(dir $(ECO_ODB))6_1_fill.sdc \
	  CLOCK_SPEF_DIR=$(SECOND_SPEF) CLOCK_PERIOD=$(ECO_PERIOD) CHECKS_DIR=$(BUILD)/checks_second || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_ODB=$(ECO_ODB) CHECKS_DIR=$(BUILD)/checks_second || status=1; \
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(ECO_ODB) CLOCK_POWER_TSV=$(SECOND_POWER) \
	  CLOCK_POWER_DIR=$(BUILD)/checks_second/clock_power || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	$(PYTHON) model/test_model.py
	bash tests/unit/control/run.sh
	$(MAKE) --no-print-directory spare-report-test cr1-changes-test clock-power-test spef-open-test
	signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function
	$(MAKE) --no-print-directory place
	signoff run signoff/acq_engine.toml --early $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN)

clean:
	rm -rf $(WORK) $(STAMPS) $(BUILD)/*.log $(BUILD)/*.png $(BUILD)/views
include flow/checks.mk
include flow/close.mk
include flow/eco.mk
include flow/views.mk
include flow/cr1.mk
include flow/metal.mk
include flow/clock_power.mk
