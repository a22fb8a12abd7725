# ============================================================================
# sim_checks.mk
# Reset and latency simulation checks with their bad inputs
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

SIM_CHECK_DIR     := $(BUILD)/sim_checks
SIM_CHECK_EXPECT  := tests/cases/expect.sh
LATENCY_LIMIT     ?= 12
LATENCY_BAD_LIMIT ?= 9

.PHONY: check-xcheck check-xcheck-bad check-latency check-latency-bad

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-xcheck: $(BUILD)/qar_top/synth.v $(BUILD)/qar_slice/synth.v
	@mkdir -p $(SIM_CHECK_DIR)
	set -o pipefail; scripts/xcheck.sh good 2>&1 | tee $(SIM_CHECK_DIR)/xcheck.log

check-xcheck-bad:
	$(SIM_CHECK_EXPECT) xcheck_bad $(SIM_CHECK_DIR)/xcheck_bad.log fail "pos_valid is x in reset" -- \
	  scripts/xcheck.sh bad

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

check-latency:
	@mkdir -p $(SIM_CHECK_DIR)
	set -o pipefail; scripts/latency.sh $(LATENCY_LIMIT) 2>&1 | tee $(SIM_CHECK_DIR)/latency.log

check-latency-bad:
	$(SIM_CHECK_EXPECT) latency_bad $(SIM_CHECK_DIR)/latency_bad.log fail "above the limit of $(LATENCY_BAD_LIMIT)" -- \
	  scripts/latency.sh $(LATENCY_BAD_LIMIT)
