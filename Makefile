# ============================================================================
# Makefile
# Build, flow and sign-off targets of the reconciler
# ============================================================================

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
RELEASE ?= 0
export THREADS

.PHONY: all FORCE

all: slice-place top-place

FORCE:

# ----------------------------------------------------------------------------
# Flow of each level
# ----------------------------------------------------------------------------

-include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/top/feed_points.mk

# The ECO of the replace rule, on a patched copy of the RTL and tests
-include eco/eco.mk

# Hand-off views of both levels
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/scan_shift.mk
-include scripts/scan_hop.mk
-include scripts/flat_timing.mk
-include scripts/slice_budgets.mk

.PHONY: ci model test-c6 test-c7 test-records

ci:
	bash scripts/ci.sh

model:
	bash model/run.sh

# Directed tests of the record model's cases C6 and C7
test-c6:
	bash scripts/test_record_case.sh c6

test-c7:
	bash scripts/test_record_case.sh c7

# Every directed record case: C6, C7, the cases of the review of the
# remembered rejects (design review, section 4), events that leave a PEND
# reject claim, and no registration taken in a core reset
RECORD_CASES := c6 c7 r3_1 r3_2 r3_3 r3_4 r3_5 r3_6 r3_7 r3_9 pend_nomatch reset_leg_ready

test-records:
	@failed=0; for name in $(RECORD_CASES); do \
	  bash scripts/test_record_case.sh $$name > $(BUILD)/test_$$name.log 2>&1 \
	    && echo "case $$name: pass" || { echo "case $$name: FAIL ($(BUILD)/test_$$name.log)"; failed=1; }; \
	done; exit $$failed

# Rebuilds every level to GDS and runs the sign-off command and the own
# checks; with RELEASE=1 each configuration's release run follows its own
# sign-off run. It takes hours and runs outside CI.
.PHONY: signoff record
signoff:
	THREADS=$(THREADS) RELEASE=$(RELEASE) bash scripts/signoff.sh

# The release bars on each configuration alone, after make signoff has built and
# signed every level. The tops' levels checks read the slices' runs of make
# signoff from build/signoff.
.PHONY: release
RELEASE_CONFIGS := qar_slice qar_top qar_slice-eco qar_top-eco
release:
	@failed=0; for config in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$config.toml --release -j $(THREADS) --out $(BUILD)/release/$$config \
	    > $(BUILD)/release_$$config.log 2>&1; \
	  echo "$$config: $$(grep '^SIGNOFF ' $(BUILD)/release_$$config.log | tail -n 1)"; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/release_$$config.log || failed=1; \
	done; exit $$failed

# Renews runs/signoff.csv from a full sign-off run of each level on the
# built layouts. Run it after a change that moves the figures, and commit the
# file with the run named.
record:
	signoff run signoff/qar_slice.toml -j $(THREADS) --record
	signoff run signoff/qar_top.toml -j $(THREADS) --record
	signoff run signoff/qar_slice-eco.toml -j $(THREADS) --record
	signoff run signoff/qar_top-eco.toml -j $(THREADS) --record
