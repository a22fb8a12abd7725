# ============================================================================
# scan_shift.mk
# Scan shift checks of both levels and bad cases
# ============================================================================

SCAN_DIR            := $(BUILD)/scan_shift
SCAN_SLICE_NETLIST  ?= $(BUILD)/qar_slice/final.v
SCAN_SLICE_LISTING  ?= $(BUILD)/qar_slice/reports/scan_chains.rpt
SCAN_TOP_NETLIST    ?= $(BUILD)/qar_top/final.v
SCAN_TOP_LISTING    ?= $(BUILD)/qar_top/reports/scan_chains.rpt
SCAN_SLICE_SIM      ?= icarus
SCAN_TOP_SIM        ?= verilator
SCAN_THREADS        ?= 4
SCAN_EXPECT         := tests/cases/expect.sh

.PHONY: check-scan-slice check-scan-top check-scan-bad

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# The netlists are not prerequisites, so that a check never starts the flow.
# The script fails on a missing file instead.
check-scan-slice:
	@mkdir -p $(SCAN_DIR)
	set -o pipefail; \
	scripts/scan_shift.sh slice --netlist $(SCAN_SLICE_NETLIST) --listing $(SCAN_SLICE_LISTING) \
	  --simulator $(SCAN_SLICE_SIM) --threads $(SCAN_THREADS) --out $(SCAN_DIR)/slice \
	  2>&1 | tee $(SCAN_DIR)/slice.log

check-scan-top:
	@mkdir -p $(SCAN_DIR)
	set -o pipefail; \
	scripts/scan_shift.sh top --netlist $(SCAN_TOP_NETLIST) --listing $(SCAN_TOP_LISTING) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-listing $(SCAN_SLICE_LISTING) \
	  --simulator $(SCAN_TOP_SIM) --threads $(SCAN_THREADS) --out $(SCAN_DIR)/top \
	  2>&1 | tee $(SCAN_DIR)/top.log

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each copy of the slice netlist has one chain broken, and the check must
# fail on it with the message given.
check-scan-bad:
	rm -rf $(SCAN_DIR)/bad
	mkdir -p $(SCAN_DIR)/bad
	tb/scan/scan_break.py swap $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/bad/swap.v
	tb/scan/scan_break.py tie $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/bad/tie.v
	$(SCAN_EXPECT) scan_swap $(SCAN_DIR)/bad/swap.log fail "FAIL: scan_shift slice: chain 0 measures" -- \
	  scripts/scan_shift.sh slice --netlist $(SCAN_DIR)/bad/swap.v --listing $(SCAN_SLICE_LISTING) \
	  --simulator $(SCAN_SLICE_SIM) --threads $(SCAN_THREADS) --out $(SCAN_DIR)/bad/swap
	$(SCAN_EXPECT) scan_tie $(SCAN_DIR)/bad/tie.log fail "FAIL: scan_shift slice: error: chain 3: the step never reached scan_out" -- \
	  scripts/scan_shift.sh slice --netlist $(SCAN_DIR)/bad/tie.v --listing $(SCAN_SLICE_LISTING) \
	  --simulator $(SCAN_SLICE_SIM) --threads $(SCAN_THREADS) --out $(SCAN_DIR)/bad/tie
