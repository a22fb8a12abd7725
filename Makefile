# ============================================================================
# Makefile
# Build, flow and sign-off targets of the reconciler
# ============================================================================

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/scan_shift.mk
-include scripts/scan_hop.mk
-include scripts/flat_timing.mk
-include scripts/slice_budgets.mk

.PHONY: ci model test-c6 test-c7

ci:
	bash scripts/ci.sh

model:
	bash model/run.sh

# Directed tests of the record model's cases C6 and C7
test-c6:
	bash scripts/test_record_case.sh c6

test-c7:
	bash scripts/test_record_case.sh c7

# Rebuilds every level to GDS and runs the sign-off command and the own
# checks. It takes hours and runs outside CI.
.PHONY: signoff record
signoff:
	bash scripts/signoff.sh

# Renews runs/signoff.csv from a full sign-off run of each level on the
# built layouts. Run it after a change that moves the figures, and commit the
# file with the run named.
record:
	signoff run signoff/qar_slice.toml -j $(THREADS) --record
	signoff run signoff/qar_top.toml -j $(THREADS) --record
