# ============================================================================
# slice_budgets.mk
# Slice port budgets measured per interface group
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

BUDGET_OUT     ?= $(BUILD)/slice_budgets
BUDGET_THREADS ?= 2
BUDGET_TIMEOUT ?= 1800

BUDGET_SESSIONS := slice_SS slice_FF top_SS top_FF flat_SS flat_FF
BUDGET_DATA     := $(foreach session,$(BUDGET_SESSIONS),$(BUDGET_OUT)/data/$(session).tcl)

BUDGET_ENV = BUDGET_OUT=$(BUDGET_OUT) BUDGET_BUILD=$(BUILD) BUDGET_THREADS=$(BUDGET_THREADS)

.PHONY: slice-budgets

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each session reads both levels' databases, so every call runs them again.
# A session that stops leaves no data file behind, so the table fails on it.
$(BUDGET_DATA): $(BUDGET_OUT)/data/%.tcl: scripts/slice_budgets.tcl FORCE
	@mkdir -p $(BUDGET_OUT)/logs
	rm -f $@
	$(BUDGET_ENV) BUDGET_SESSION=$(word 1,$(subst _, ,$*)) BUDGET_CORNER=$(word 2,$(subst _, ,$*)) \
	  timeout $(BUDGET_TIMEOUT) sta -no_init -exit scripts/slice_budgets.tcl \
	  > $(BUDGET_OUT)/logs/$*.log 2>&1 || { rm -f $@; tail -n 5 $(BUDGET_OUT)/logs/$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Report and pin table
# ----------------------------------------------------------------------------

slice-budgets: $(BUDGET_DATA)
	$(BUDGET_ENV) BUDGET_SESSION=table sta -no_init -exit scripts/slice_budgets.tcl
