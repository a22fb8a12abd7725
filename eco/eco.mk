# ============================================================================
# eco.mk
# Replace rule ECO: patched RTL and synthesis check
# ============================================================================
# Run alone (make -f eco/eco.mk eco-rtl) or after the Makefile
# (make -f Makefile -f eco/eco.mk eco-synth-check), from the repository root.

SHELL := /bin/bash
BUILD ?= build

ECO_PATCH   ?= eco/rtl/replace_rule.patch
ECO_DIR     ?= $(BUILD)/eco
ECO_RTL     := $(ECO_DIR)/rtl
ECO_SYNTH   ?= $(BUILD)/eco_synth
ECO_THREADS ?= 1

# Frozen synthesis
ECO_FROZEN_STAT ?= $(BUILD)/qar_slice/orfs/reports/asap7/qar_slice/base/synth_stat.txt
ECO_STAT         = $(ECO_SYNTH)/orfs/reports/asap7/qar_slice/base/synth_stat.txt

# The slice's sources as slice.mk lists them, from the patched copy
ECO_SLICE_RTL = $(abspath $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/qar_slice*.sv) \
                  rtl/qar_rf_128x64.sv rtl/qar_clock_gate.sv rtl/qar_reset_sync.sv \
                  rtl/qar_sync.sv))

.PHONY: eco-rtl eco-synth-check

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The patch is applied to a staged copy, so that a failed patch leaves no
# tree behind. An offset or fuzz counts as a failure as well.
eco-rtl:
	@test -f $(ECO_PATCH) || { echo "eco-rtl: missing $(ECO_PATCH)"; exit 1; }
	@rm -rf $(ECO_DIR)/stage $(ECO_RTL)
	@mkdir -p $(ECO_DIR)/stage
	cp -r rtl $(ECO_DIR)/stage/rtl
	@cd $(ECO_DIR)/stage \
	  && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	       < $(abspath $(ECO_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; echo "eco-rtl: the patch does not apply"; exit 1; }
	@cat $(ECO_DIR)/patch.log
	@! grep -q '^Hunk' $(ECO_DIR)/patch.log \
	  || { echo "eco-rtl: the patch does not apply cleanly"; exit 1; }
	@! find $(ECO_DIR)/stage -name '*.rej' -o -name '*.orig' | grep -q . \
	  || { echo "eco-rtl: rejects left by the patch"; exit 1; }
	mv $(ECO_DIR)/stage/rtl $(ECO_RTL)
	@rm -rf $(ECO_DIR)/stage

# ----------------------------------------------------------------------------
# Synthesis against the frozen slice
# ----------------------------------------------------------------------------

# Cell rows of the statistics: count, area and a kit cell or the macro
define eco_stat
awk '$$NF == "cells" && !count { count = $$1 } \
     /Chip area for module/ { area = $$NF } \
     $$3 ~ /_ASAP7_75t_/ { std_count += $$1; std_area += $$2 } \
     END { if (count == "" || area == "") exit 1; \
           printf "%s %s %d %.3f\n", count, area, std_count, std_area }' $(1)
endef

eco-synth-check: eco-rtl
	@test -f $(ECO_FROZEN_STAT) || { echo "eco-synth-check: missing $(ECO_FROZEN_STAT)"; exit 1; }
	$(MAKE) --no-print-directory -f Makefile slice-synth BUILD=$(BUILD) \
	  SLICE_BUILD=$(ECO_SYNTH) SLICE_RTL="$(ECO_SLICE_RTL)" THREADS=$(ECO_THREADS)
	@test -f $(ECO_STAT) || { echo "eco-synth-check: missing $(ECO_STAT)"; exit 1; }
	@frozen=$$($(call eco_stat,$(ECO_FROZEN_STAT))) \
	  || { echo "eco-synth-check: cannot read $(ECO_FROZEN_STAT)"; exit 1; }; \
	patched=$$($(call eco_stat,$(ECO_STAT))) \
	  || { echo "eco-synth-check: cannot read $(ECO_STAT)"; exit 1; }; \
	read f_cells f_area f_std f_std_area <<< "$$frozen"; \
	read p_cells p_area p_std p_std_area <<< "$$patched"; \
	{ printf '%-22s %12s %12s %10s %8s\n' "" frozen eco delta percent; \
	  for row in "cells $$f_cells $$p_cells" "chip_area_um2 $$f_area $$p_area" \
	             "std_cells $$f_std $$p_std" "std_cell_area_um2 $$f_std_area $$p_std_area"; do \
	    set -- $$row; \
	    awk -v name=$$1 -v a=$$2 -v b=$$3 'BEGIN { \
	      printf "%-22s %12.3f %12.3f %+10.3f %+7.2f%%\n", name, a, b, b - a, 100 * (b - a) / a }'; \
	  done; } | tee $(ECO_SYNTH)/compare.txt

# ----------------------------------------------------------------------------
# Directed cases of the replace rule
# ----------------------------------------------------------------------------

# The test patch goes onto a copy of tb/, tests/ and the case script beside
# the patched RTL, with design.json and sim/ copied as they are, so that the
# case script finds its root there. eco-tests-frozen runs the same cases on
# the frozen RTL (CASE_RTL): every case with a carry must fail there with a
# mismatch, and sequences 4 and 13, which carry nothing, must pass.

ECO_TB_PATCH   ?= eco/tb/replace_rule.patch
ECO_CASES      := eco_s1 eco_s2 eco_s3 eco_s4 eco_s5 eco_s6 eco_s7 eco_s8 eco_s9 eco_s10 \
                  eco_s11 eco_s12 eco_s13 eco_slice
ECO_NO_CARRY   := eco_s4 eco_s13
ECO_CASE_OUT   := $(BUILD)/eco_tb/cases
ECO_FROZEN_OUT := $(BUILD)/eco_tb/frozen

.PHONY: eco-tree eco-tests eco-tests-frozen

eco-tree: eco-rtl
	@test -f $(ECO_TB_PATCH) || { echo "eco-tree: missing $(ECO_TB_PATCH)"; exit 1; }
	@rm -rf $(ECO_DIR)/stage $(ECO_DIR)/tb $(ECO_DIR)/tests $(ECO_DIR)/scripts $(ECO_DIR)/sim
	@mkdir -p $(ECO_DIR)/stage/scripts
	cp -r tb tests $(ECO_DIR)/stage/
	cp scripts/test_record_case.sh $(ECO_DIR)/stage/scripts/
	@cd $(ECO_DIR)/stage \
	  && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	       < $(abspath $(ECO_TB_PATCH)) > ../tb_patch.log 2>&1 \
	  || { cat ../tb_patch.log; echo "eco-tree: the test patch does not apply"; exit 1; }
	@cat $(ECO_DIR)/tb_patch.log
	@! grep -q '^Hunk' $(ECO_DIR)/tb_patch.log \
	  || { echo "eco-tree: the test patch does not apply cleanly"; exit 1; }
	@! find $(ECO_DIR)/stage -name '*.rej' -o -name '*.orig' | grep -q . \
	  || { echo "eco-tree: rejects left by the test patch"; exit 1; }
	mv $(ECO_DIR)/stage/tb $(ECO_DIR)/stage/tests $(ECO_DIR)/stage/scripts $(ECO_DIR)/
	cp -r sim $(ECO_DIR)/sim
	cp design.json $(ECO_DIR)/design.json
	@rm -rf $(ECO_DIR)/stage

eco-tests: eco-tree
	@mkdir -p $(ECO_CASE_OUT)
	@failed=0; for name in $(ECO_CASES); do \
	  start=$$SECONDS; \
	  CASE_OUT=$(abspath $(ECO_CASE_OUT))/$$name bash $(ECO_DIR)/scripts/test_record_case.sh $$name \
	    > $(ECO_CASE_OUT)/$$name.log 2>&1 \
	    && echo "case $$name: pass ($$((SECONDS - start)) s)" \
	    || { echo "case $$name: FAIL ($$((SECONDS - start)) s, $(ECO_CASE_OUT)/$$name.log)"; failed=1; }; \
	done; exit $$failed

eco-tests-frozen: eco-tree
	@mkdir -p $(ECO_FROZEN_OUT)
	@failed=0; for name in $(ECO_CASES); do \
	  start=$$SECONDS; \
	  CASE_RTL=$(abspath rtl) CASE_OUT=$(abspath $(ECO_FROZEN_OUT))/$$name \
	    bash $(ECO_DIR)/scripts/test_record_case.sh $$name > $(ECO_FROZEN_OUT)/$$name.log 2>&1; \
	  status=$$?; took=$$((SECONDS - start)); \
	  if [[ " $(ECO_NO_CARRY) " == *" $$name "* ]]; then \
	    if [ $$status -eq 0 ]; then echo "case $$name on frozen RTL: passed as expected, no carry ($$took s)"; \
	    else echo "case $$name on frozen RTL: FAIL, must pass ($$took s, $(ECO_FROZEN_OUT)/$$name.log)"; failed=1; fi; \
	  elif [ $$status -ne 0 ] && grep -q '^MISMATCH' $(ECO_FROZEN_OUT)/$$name.log; then \
	    echo "case $$name on frozen RTL: failed as expected, $$(grep -c '^MISMATCH' $(ECO_FROZEN_OUT)/$$name.log) mismatches ($$took s)"; \
	  else \
	    echo "case $$name on frozen RTL: FAIL, must fail with a mismatch (exit $$status, $$took s, $(ECO_FROZEN_OUT)/$$name.log)"; failed=1; \
	  fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Top bench on the patched copy
# ----------------------------------------------------------------------------

# Every run of design.json, built by Verilator without the sign-off tool
ECO_MAIN_OUT := $(BUILD)/eco_tb/main

.PHONY: eco-main-bench

eco-main-bench: eco-tree
	bash eco/tb/run_main_bench.sh $(ECO_DIR) $(ECO_MAIN_OUT)
