# ============================================================================
# checks.mk
# Reset, scan shift and clock tree checks
# ============================================================================

CHECKS_DIR    = $(BUILD)/checks
XPROP_NETLIST ?=
SCAN_DESIGN   ?= $(RESULTS)/3_place.odb
SCAN_REPORT   ?= $(REPORTS)/scan_chains.rpt
CLOCK_ODB     ?= $(RESULTS)/4_cts.odb

.PHONY: xprop scan-shift clock-report clock-report-test stitched-netlist power-sources spare-report spare-report-test spef-open-test

NETLIST_ODB ?= $(RESULTS)/3_place.odb
POWER_ODB   ?= $(FINAL_ODB)

# The stitched netlist for xprop: make stitched-netlist xprop XPROP_NETLIST=$(CHECKS_DIR)/stitched.v
stitched-netlist:
	mkdir -p $(CHECKS_DIR)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST_OUT=$(CHECKS_DIR)/stitched.v \
	  $(OPENROAD) -log $(CHECKS_DIR)/stitched.log flow/write_netlist.tcl

# Feed points of the static drop analysis, for [power] in signoff/acq_engine.toml.
power-sources:
	mkdir -p $(CHECKS_DIR)
	POWER_ODB=$(POWER_ODB) POWER_SOURCES_OUT=$(CHECKS_DIR)/power_sources.toml \
	  $(OPENROAD) -log $(CHECKS_DIR)/power_sources.log flow/power_sources.tcl

# RTL by default; XPROP_NETLIST=path runs a gate netlist instead.
xprop:
	CHECKS_DIR=$(CHECKS_DIR) scripts/xprop_reset.sh $(XPROP_NETLIST)

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DESIGN) --work $(CHECKS_DIR)/scan \
	  $(if $(wildcard $(SCAN_REPORT)),--chains $(SCAN_REPORT))

# One session a corner, so that no view of the other corner mixes in.
# CLOCK_SPEF_DIR is sign-off's parasitics folder of CLOCK_ODB, for the slack
# of the leaf margins; without it they use the placement estimate.
# With CLOCK_SPEF_DIR the SDC of each corner is resolved first, as the views'
# SDC is (flow/views/mode_sdc.tcl): constraints/func.sdc at CLOCK_PERIOD, in a
# session of that corner alone with those parasitics, so that the port
# budgets count from the register nearest that corner's mean arrival, as in
# sign-off. A written SDC of the flow names a register picked in a session of
# both corners, which can lie far from one corner's mean and then takes that
# much slack from the port paths. Without CLOCK_SPEF_DIR, CLOCK_SDC is read
# (the database's own by default).
CLOCK_SDC           ?=
CLOCK_SPEF_DIR      ?=
CLOCK_PERIOD        ?= 7.405
CLOCK_SHIFT_WIRE_UM ?= 150

clock-report:
	mkdir -p $(CHECKS_DIR)/clock
	failed=0; for corner in slow fast; do \
	  sdc=$(CLOCK_SDC); \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$(CLOCK_SPEF_DIR)/$$(case $$corner in slow) echo slow_1p08V_125C;; *) echo fast_1p32V_m40C;; esac).spef; \
	    test -f $$spef || { echo "clock-report: $$spef missing"; failed=1; continue; }; \
	    rm -rf $(CHECKS_DIR)/clock/sdc_$$corner; mkdir -p $(CHECKS_DIR)/clock/sdc_$$corner/spef; \
	    ln -s $$spef $(CHECKS_DIR)/clock/sdc_$$corner/spef/acq_engine_$$corner.spef; \
	    VIEW_DIR=$(CHECKS_DIR)/clock/sdc_$$corner VIEW_ODB=$(CLOCK_ODB) VIEW_PERIOD=$(CLOCK_PERIOD) VIEW_MODE=func \
	    VIEW_CORNER=$$corner VIEW_SDC=constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	      $(OPENROAD) -log $(CHECKS_DIR)/clock/sdc_$$corner.log flow/views/mode_sdc.tcl || { failed=1; continue; }; \
	    sdc=$(CHECKS_DIR)/clock/sdc_$$corner/sdc/acq_engine_func_$$corner.sdc; \
	  fi; \
	  CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  CLOCK_SDC=$$sdc CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_SHIFT_WIRE_UM=$(CLOCK_SHIFT_WIRE_UM) \
	  CLOCK_SHIFT_FILE=$(CHECKS_DIR)/clock/leaf_shift_$$corner.tsv \
	    $(OPENROAD) -log $(CHECKS_DIR)/clock/$$corner.log scripts/clock_report.tcl || failed=1; \
	done; exit $$failed

# The leaf margin must fail at the slow corner with clk_acq 1 ns short. Any
# database with its clock tree built serves as CLOCK_ODB (4_cts.odb or
# later); skew and macro results of that run do not count here.
CLOCK_TEST_CASE = tests/cases/clock_shift_short_period

clock-report-test:
	mkdir -p $(CHECKS_DIR)/clock_test
	if $(MAKE) --no-print-directory clock-report CHECKS_DIR=$(CHECKS_DIR)/clock_test \
	     CLOCK_SDC=$(CURDIR)/$(CLOCK_TEST_CASE)/func.sdc CLOCK_SPEF_DIR= \
	     > $(CHECKS_DIR)/clock_test/report.txt 2>&1; then \
	  echo "clock-report-test: the report passed on $(CLOCK_TEST_CASE)"; exit 1; fi
	@grep "^FAIL leaf margin slow" $(CHECKS_DIR)/clock_test/report.txt || \
	  { echo "clock-report-test: the report failed, but not on a leaf margin"; exit 1; }
	@echo "clock-report-test: the leaf margin failed on $(CLOCK_TEST_CASE)"

# Spares by kind, their reach per zone and the free clock and reset loads
SPARE_ODB ?= $(FINAL_ODB)
SPARE_DIR ?= $(CHECKS_DIR)/spare

spare-report:
	mkdir -p $(SPARE_DIR)
	SPARE_ODB=$(SPARE_ODB) SPARE_DUMP=$(SPARE_DIR)/spares.dump MACRO_HALO_UM=10 \
	  $(OPENROAD) -log $(SPARE_DIR)/dump.log scripts/spare_dump.tcl
	$(PYTHON) scripts/spare_report.py $(SPARE_DIR)/spares.dump --places $(SPARE_DIR)/places.tsv \
	  > $(SPARE_DIR)/report.txt; status=$$?; cat $(SPARE_DIR)/report.txt; exit $$status

# The report must fail on each bad case, and pass the CR-1 layout's leaf of
# 7 register clock pins and the spare flop.
spare-report-test:
	for case in tests/cases/spare_*; do \
	  if $(PYTHON) scripts/spare_report.py $$case/spares.dump > /dev/null; then \
	    echo "spare-report-test: $$case passed"; exit 1; fi; done; \
	echo "spare-report-test: every bad case failed"
	$(PYTHON) scripts/spare_report.py tests/cases/spare_leaf_over_7/spares.dump \
	  | grep "^FAIL leaf net clknet_leaf_1 has 8 sinks, over 7$$"
	mkdir -p $(CHECKS_DIR)/spare_test
	$(PYTHON) tests/cases/spare_leaf_over_7/make_case.py --changed $(CHECKS_DIR)/spare_test/changed.dump
	$(PYTHON) scripts/spare_report.py $(CHECKS_DIR)/spare_test/changed.dump > $(CHECKS_DIR)/spare_test/changed.txt \
	  || { cat $(CHECKS_DIR)/spare_test/changed.txt; echo "spare-report-test: the CR-1 leaf of 8 failed"; exit 1; }
	@grep "clknet_leaf_1: 8 sinks" $(CHECKS_DIR)/spare_test/changed.txt
	$(PYTHON) scripts/spare_report.py tests/cases/spare_free_load_far/spares.dump \
	  | grep "^FAIL spare_f28: nearest leaf clock net with a free load 158 um, reach 150$$"
	$(PYTHON) tests/cases/spare_missing_kind/make_case.py --smp $(CHECKS_DIR)/spare_test/smp.dump
	$(PYTHON) scripts/spare_report.py $(CHECKS_DIR)/spare_test/smp.dump > $(CHECKS_DIR)/spare_test/smp.txt \
	  || { cat $(CHECKS_DIR)/spare_test/smp.txt; echo "spare-report-test: clusters beside clk_smp registers failed"; exit 1; }

# The extraction-open finder of the post-route stage must name the net of
# the bad case and nothing in the joined one.
spef-open-test:
	mkdir -p $(BUILD)
	echo 'source flow/spef_open.tcl; puts [spef_open_nets $$::env(SPEF)]' > $(BUILD)/spef_open_test.tcl
	test "$$(SPEF=tests/cases/spef_open/open.spef $(OPENROAD) $(BUILD)/spef_open_test.tcl)" = "spare_g6_hi0_net"
	test -z "$$(SPEF=tests/cases/spef_open/joined.spef $(OPENROAD) $(BUILD)/spef_open_test.tcl)"
	@echo "spef-open-test: the open net was found, and none in the joined case"
