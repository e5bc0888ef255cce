# ============================================================================
# cr1.mk
# Grid saturation flag: patched copy, bench runs and mutants
# ============================================================================

CR1          = $(BUILD)/cr1
CR1_SOURCE   = $(CR1)/src
CR1_PREFIX   = $(or $(BUILD_DIR),build)/cr1/src
CR1_PATCH    = eco/cr1_function.patch
CR1_DESIGN   = $(CR1)/design.json
CR1_JOBS    ?= 4
CR1_PERIOD   = 7.187
CR1_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: cr1-source cr1-cases cr1-tests cr1-mutants
cr1-source cr1-tests cr1-mutants: SHELL := /bin/bash

# ============================================================================
# Patched copy
# ============================================================================

cr1-source:
	rm -rf $(CR1_SOURCE)
	mkdir -p $(CR1_SOURCE)
	cp -r rtl tb model doc tests design.json $(CR1_SOURCE)/
	patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(CR1_SOURCE) < $(CR1_PATCH)
	$(PYTHON) scripts/cr1_design_json.py --design design.json --prefix $(CR1_PREFIX) --out $(CR1_DESIGN)

# The overlay tests/cases/cr1: every case file that the patched model writes
# otherwise than release 1.1
cr1-cases: cr1-source
	rm -rf $(CR1)/cases
	cd $(CR1_SOURCE) && $(PYTHON) model/gen_cases.py --output $(CR1)/cases
	$(PYTHON) scripts/cr1_cases.py --generated $(CR1)/cases --base tests/cases --overlay tests/cases/cr1

# ============================================================================
# Bench builds
# ============================================================================
# Built as the sign-off bench is built, with the kit's cell and SRAM models.

CR1_MODELS = $(CR1_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(CR1_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(foreach size,256x32 256x48 256x64,$(CR1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
             $(CR1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CR1_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL --x-initial unique --x-assign unique \
                --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module acq_engine_tb -o bench

# One list of design.json, a line each: $(CR1_JSON) FILE files|bench.files|bench.plusargs
CR1_JSON = $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])); \
             [value := value[key] for key in sys.argv[2].split(".")]; print("\n".join(value))'

# The RTL comes from a list of paths under a folder, the bench from the patched copy.
# $(call cr1_build,OBJ FOLDER,RTL FOLDER,RTL LIST,JOBS)
cr1_build = $(CR1_VERILATOR) -j $(4) --Mdir $(1) $(CR1_MODELS) \
              $$(sed 's|^|$(2)/|' $(3)) $$(sed 's|^|$(CURDIR)/|' $(CR1)/bench_files.txt) \
              > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

# ============================================================================
# Bench runs
# ============================================================================
# xargs gives each run as LABEL EXPECTED BENCH PLUSARGS. A run passes when
# its last line, Verilator's closing report aside, is BENCH PASS.

CR1_RUN = bash -c 'label=$$0; expected=$$1; bench=$$2; args=$$3; \
  name=$$(echo "$$args" | sed "s/^+//; s/ +/,/g"); \
  log=$(CR1)/logs/$$label/$$name.log; mkdir -p $$(dirname $$log); \
  start=$$(date +%s); \
  (cd $(CR1_SOURCE) && timeout 900 $$bench +verilator+seed+1 $$args +period_ns=$(CR1_PERIOD)) > $$log 2>&1; \
  last=$$(grep -v "^- " $$log | tail -n 1); result=FAIL; \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then result=PASS; fi; \
  verdict=ok; [ $$result = $$expected ] || verdict=UNEXPECTED; \
  printf "%-22s %-24s %-4s expected %-4s %4d s  %s\n" $$label $$name $$result $$expected $$(( $$(date +%s) - start )) $$verdict'

# $(call cr1_runs,LABEL,EXPECTED,BENCH,PLUSARGS FILE)
cr1_runs = xargs -d '\n' -P $(CR1_JOBS) -n 1 $(CR1_RUN) $(1) $(2) $(3) < $(4) | tee $(CR1)/$(1).txt

cr1_lists = $(CR1_JSON) $(CR1_DESIGN) bench.files > $(CR1)/bench_files.txt && \
            $(CR1_JSON) $(CR1_DESIGN) files > $(CR1)/rtl_patched.txt && \
            $(CR1_JSON) design.json files > $(CR1)/rtl_files.txt

# ============================================================================
# Runs of the patched copy and of the unpatched RTL
# ============================================================================
# Every run of the patched copy must pass. The two new runs, with the patched
# bench and cases, must fail on the RTL of rtl/.

cr1-tests: cr1-source
	$(cr1_lists)
	$(CR1_JSON) $(CR1_DESIGN) bench.plusargs > $(CR1)/runs_all.txt
	printf '%s\n' +test=saturation +test=saturation_hold > $(CR1)/runs_new.txt
	rm -rf $(CR1)/logs/patched $(CR1)/logs/unpatched $(CR1)/obj_patched $(CR1)/obj_unpatched
	$(call cr1_build,$(CR1)/obj_patched,$(CURDIR),$(CR1)/rtl_patched.txt,2) & \
	$(call cr1_build,$(CR1)/obj_unpatched,$(CURDIR),$(CR1)/rtl_files.txt,2) & \
	wait -n && wait -n
	$(call cr1_runs,patched,PASS,$(CR1)/obj_patched/bench,$(CR1)/runs_all.txt)
	$(call cr1_runs,unpatched,FAIL,$(CR1)/obj_unpatched/bench,$(CR1)/runs_new.txt)
	@runs=$$(cat $(CR1)/runs_all.txt $(CR1)/runs_new.txt | wc -l); \
	 lines=$$(cat $(CR1)/patched.txt $(CR1)/unpatched.txt | wc -l); \
	 wrong=$$(cat $(CR1)/patched.txt $(CR1)/unpatched.txt | grep -c UNEXPECTED); \
	 echo "cr1-tests: $$lines of $$runs runs reported, $$wrong not as expected"; \
	 [ $$lines -eq $$runs ] && [ $$wrong -eq 0 ]

# ============================================================================
# Mutants of the new logic
# ============================================================================
# Each mutant edits one copy of the patched RTL with sed, is built alone and
# runs the runs that reach the flag until one fails. A quote is written \x27.

CR1_MUTANTS = never_cleared no_first_update clear_on_start clear_in_block_0 \
              word_8 bit_19 stuck_set beside_enable

CR1_FILE_never_cleared    = acq_grid.sv
CR1_EDIT_never_cleared    = s/grid_saturated <= clamp | (grid_saturated & (update_index != 12.d0));/grid_saturated <= grid_saturated | clamp;/

CR1_FILE_no_first_update  = acq_grid.sv
CR1_EDIT_no_first_update  = s/grid_saturated <= clamp | (grid_saturated & (update_index != 12.d0));/grid_saturated <= clamp;/

# The clear on start never acts, because data_clk is stopped while start is high.
CR1_FILE_clear_on_start   = acq_grid.sv
CR1_EDIT_clear_on_start   = $(CR1_EDIT_never_cleared); \
                            s/    end else if (stage_valid\[4\]) begin/    end else if (start) begin\n      grid_saturated <= 1\x27b0;\n&/

CR1_FILE_clear_in_block_0 = acq_grid.sv
CR1_EDIT_clear_in_block_0 = s/(update_index != 12.d0))/(update_index != 12\x27d0 || !first))/

CR1_FILE_word_8           = acq_link.sv
CR1_EDIT_word_8           = s/grid_saturated & (tx_index == 4.d9)/grid_saturated \& (tx_index == 4\x27d8)/

CR1_FILE_bit_19           = acq_link.sv
CR1_EDIT_bit_19           = s/{13.d0, saturated_bit, 18.d0}/{12\x27d0, saturated_bit, 19\x27d0}/

CR1_FILE_stuck_set        = acq_link.sv
CR1_EDIT_stuck_set        = s/assign saturated_bit = grid_saturated & /assign saturated_bit = /

CR1_FILE_beside_enable    = acq_link.sv
CR1_EDIT_beside_enable    = s/ | {13.d0, saturated_bit, 18.d0};/;/; \
                            s/^      seq_res_data  <= next_data;$$/&\n    end\n    if (rst_n \&\& saturated_bit) begin\n      seq_res_data[18] <= 1\x27b1;/

CR1_MUTANT_RUNS = +test=saturation +test=saturation_hold '+test=stalls +seed=1'

cr1-mutants: cr1-source
	$(cr1_lists)
	rm -rf $(CR1)/mutants $(CR1)/logs/mutant_*
	printf '%s\n' $(CR1_MUTANT_RUNS) > $(CR1)/runs_mutant.txt
	$(foreach name,$(CR1_MUTANTS), \
	  mkdir -p $(CR1)/mutants/$(name) && cp -r $(CR1_SOURCE)/rtl $(CR1)/mutants/$(name)/ && \
	  sed -i -e '$(CR1_EDIT_$(name))' $(CR1)/mutants/$(name)/rtl/$(CR1_FILE_$(name)) && \
	  ! cmp -s $(CR1_SOURCE)/rtl/$(CR1_FILE_$(name)) $(CR1)/mutants/$(name)/rtl/$(CR1_FILE_$(name)) || \
	  { echo "cr1-mutants: $(name) does not change $(CR1_FILE_$(name))"; exit 1; };)
	printf '%s\n' $(CR1_MUTANTS) | xargs -P $(CR1_JOBS) -I {} \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) cr1-mutant CR1_NAME={} \
	  | tee $(CR1)/mutants.txt
	@total=$(words $(CR1_MUTANTS)); caught=$$(grep -c " CAUGHT " $(CR1)/mutants.txt); \
	 echo "cr1-mutants: $$caught of $$total mutants caught"; \
	 [ $$caught -eq $$total ]

# One mutant, started by cr1-mutants: build, then runs until one fails.
CR1_MUTANT_DIR = $(CR1)/mutants/$(CR1_NAME)

.PHONY: cr1-mutant
cr1-mutant: SHELL := /bin/bash
cr1-mutant:
	@start=$$(date +%s); \
	 $(call cr1_build,$(CR1_MUTANT_DIR)/obj,$(CR1_MUTANT_DIR),$(CR1)/rtl_files.txt,1); \
	 verdict=SURVIVED; caught_by=-; \
	 while read -r args; do \
	   line=$$($(CR1_RUN) mutant_$(CR1_NAME) FAIL $(CR1_MUTANT_DIR)/obj/bench "$$args"); \
	   echo "$$line" >> $(CR1_MUTANT_DIR)/runs.txt; \
	   if [ "$$(echo "$$line" | awk '{print $$3}')" = FAIL ]; then \
	     verdict=CAUGHT; caught_by=$$(echo "$$line" | awk '{print $$2}'); break; \
	   fi; \
	 done < $(CR1)/runs_mutant.txt; \
	 printf "%-18s %-8s %-24s %4d s\n" $(CR1_NAME) $$verdict "$$caught_by" $$(( $$(date +%s) - start ))
