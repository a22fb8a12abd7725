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
