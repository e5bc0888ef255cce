# ============================================================================
# clock_power.mk
# Sign-off power by clock tree role and unit
# ============================================================================

CLOCK_POWER_ODB     ?= $(FINAL_ODB)
CLOCK_POWER_TSV     ?= $(BUILD)/signoff/acq_engine/power/instances.tsv
CLOCK_POWER_DIR     ?= $(BUILD)/checks/clock_power
# Roles only: any corner's Liberty tells buffers, inverters and clock gates apart.
CLOCK_POWER_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: clock-power clock-power-test

# The power report must come from a sign-off run of the same database.
clock-power:
	@test -f $(CLOCK_POWER_ODB) || { echo "clock-power: $(CLOCK_POWER_ODB) missing"; exit 1; }
	@test -f $(CLOCK_POWER_TSV) || { echo "clock-power: $(CLOCK_POWER_TSV) missing, run make signoff-first"; exit 1; }
	mkdir -p $(CLOCK_POWER_DIR)
	rm -f $(CLOCK_POWER_DIR)/dump.tsv $(CLOCK_POWER_DIR)/report.txt
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_DUMP=$(CLOCK_POWER_DIR)/dump.tsv \
	  CLOCK_POWER_LIBERTY="$(CLOCK_POWER_LIBERTY)" \
	  $(OPENROAD) -log $(CLOCK_POWER_DIR)/dump.log scripts/clock_power_dump.tcl
	$(PYTHON) scripts/clock_power.py $(CLOCK_POWER_DIR)/dump.tsv $(CLOCK_POWER_TSV) \
	  > $(CLOCK_POWER_DIR)/report.txt; status=$$?; cat $(CLOCK_POWER_DIR)/report.txt; exit $$status

# The report must fail on each bad case, and for the reason in expected.txt
clock-power-test:
	@test -n "$(wildcard tests/cases/clock_power_*)" || { echo "clock-power-test: no case"; exit 1; }
	for case in tests/cases/clock_power_*; do \
	  if output=$$($(PYTHON) scripts/clock_power.py $$case/dump.tsv $$case/power/instances.tsv); then \
	    echo "clock-power-test: $$case passed"; exit 1; fi; \
	  echo "$$output" | grep -qF -f $$case/expected.txt || { \
	    echo "clock-power-test: $$case failed without '$$(cat $$case/expected.txt)'"; exit 1; }; \
	done; \
	echo "clock-power-test: every bad case failed"
