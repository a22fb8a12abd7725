# ============================================================================
# scan_hop.mk
# Scan hop proof of both levels and bad cases
# ============================================================================

HOP_DIR            := $(BUILD)/scan_hop
HOP_SLICE_NETLIST  ?= $(BUILD)/qar_slice/final.v
HOP_TOP_NETLIST    ?= $(BUILD)/qar_top/final.v
HOP_EXPECT         := tests/cases/expect.sh

.PHONY: check-scan-hop-slice check-scan-hop-top check-scan-hop-bad

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# The netlists are not prerequisites, so that a check never starts the flow.
# The script fails on a missing file instead.
check-scan-hop-slice:
	@mkdir -p $(HOP_DIR)
	set -o pipefail; \
	scripts/scan_hop_proof.sh --level slice --netlist $(HOP_SLICE_NETLIST) --out $(HOP_DIR)/slice \
	  2>&1 | tee $(HOP_DIR)/slice.log

check-scan-hop-top:
	@mkdir -p $(HOP_DIR)
	set -o pipefail; \
	scripts/scan_hop_proof.sh --level top --netlist $(HOP_TOP_NETLIST) \
	  --slice-netlist $(HOP_SLICE_NETLIST) --out $(HOP_DIR)/top \
	  2>&1 | tee $(HOP_DIR)/top.log

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each copy of the slice netlist lets one scan input reach a flop with
# scan_en at 0, and the check must fail on it with the message given.
check-scan-hop-bad:
	rm -rf $(HOP_DIR)/bad
	mkdir -p $(HOP_DIR)/bad
	tb/scan/hop_break.py enable $(HOP_SLICE_NETLIST) $(HOP_DIR)/bad/enable.v
	tb/scan/hop_break.py data $(HOP_SLICE_NETLIST) $(HOP_DIR)/bad/data.v
	$(HOP_EXPECT) hop_enable $(HOP_DIR)/bad/enable.log fail \
	  "FAIL: scan_hop slice: with scan_en at 0, scan_in still reaches 1 state element(s)" -- \
	  scripts/scan_hop_proof.sh --level slice --netlist $(HOP_DIR)/bad/enable.v --out $(HOP_DIR)/bad/enable
	$(HOP_EXPECT) hop_data $(HOP_DIR)/bad/data.log fail \
	  "FAIL: scan_hop slice: with scan_en at 0, scan_in still reaches 1 state element(s)" -- \
	  scripts/scan_hop_proof.sh --level slice --netlist $(HOP_DIR)/bad/data.v --out $(HOP_DIR)/bad/data
