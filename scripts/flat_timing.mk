# ============================================================================
# flat_timing.mk
# Flat timing of both levels in OpenSTA
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

FLAT_OUT           ?= $(BUILD)/flat_timing

# The slice's final netlist is written after its electrical ECO, so the
# matching parasitics are the ECO's and not the router's. The top's are
# the patch stage's extraction, made after its new cells were routed. The
# top's ECO stage changes no wire after it but the output of a port buffer
# that becomes a hold buffer, whose via moves 54 nm along its own track;
# the extracted network of that net still joins the same pins.
FLAT_SLICE_NETLIST ?= $(BUILD)/qar_slice/final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/qar_slice/eco.spef
FLAT_TOP_NETLIST   ?= $(BUILD)/qar_top/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/qar_top/patch.spef
FLAT_CONSTRAINTS   ?= constraints
FLAT_LIB_DIR       ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SLICES        ?= 8
FLAT_THREADS       ?= 4
FLAT_TIMEOUT       ?= 3600

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS  := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).rpt)
FLAT_INPUTS    = $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) \
                 $(FLAT_TOP_SPEF) $(FLAT_CONSTRAINTS)/qar_top_func.sdc \
                 $(FLAT_CONSTRAINTS)/qar_top_shift.sdc scripts/flat_timing.tcl

FLAT_ENV = FLAT_OUT=$(FLAT_OUT) FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
           FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
           FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_SLICES=$(FLAT_SLICES) FLAT_THREADS=$(FLAT_THREADS)

.PHONY: flat-timing

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The hash covers the input paths as well as their content, so that
# pointing a variable elsewhere redoes the sessions. A missing input is left
# out of the hash, and the session itself reports it.
$(FLAT_OUT)/hash/inputs: FORCE
	@mkdir -p $(FLAT_OUT)/hash
	@echo "$(FLAT_INPUTS) $(FLAT_SLICES)" > $(FLAT_OUT)/hash/paths
	@flow/update_hash.sh $@ $(FLAT_OUT)/hash/paths $(wildcard $(FLAT_INPUTS))

# A session that fails still leaves its summary and exit status, and the
# table below fails on them. A session that stops early leaves no summary.
$(FLAT_REPORTS): $(FLAT_OUT)/%.rpt: $(FLAT_OUT)/hash/inputs
	@mkdir -p $(FLAT_OUT)/logs
	rm -f $@ $(FLAT_OUT)/$*.status
	$(FLAT_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  timeout $(FLAT_TIMEOUT) sta -no_init -exit scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/logs/$*.log 2>&1; echo $$? > $(FLAT_OUT)/$*.status
	@grep -E '^(FAIL|PASS)' $(FLAT_OUT)/logs/$*.log || echo "FAIL: $*: no result line"

# ----------------------------------------------------------------------------
# Summary table
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_REPORTS)
	FLAT_TABLE=1 FLAT_OUT=$(FLAT_OUT) FLAT_SESSIONS="$(FLAT_SESSIONS)" \
	  sta -no_init -exit scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The func constraints without the line that loads the budget helper: the
# session must stop before it times anything, since it could not give the
# budgets their reference. Run on the routed databases, so in make signoff
# and not in CI.
FLAT_BAD_OUT ?= $(BUILD)/flat_timing_bad

.PHONY: check-flat-bad
check-flat-bad:
	rm -rf $(FLAT_BAD_OUT)
	mkdir -p $(FLAT_BAD_OUT)/constraints
	cp $(FLAT_CONSTRAINTS)/qar_top_func.sdc $(FLAT_CONSTRAINTS)/qar_top_shift.sdc $(FLAT_BAD_OUT)/constraints/
	sed -i '\#^source /opt/signoff/sdc.tcl$$#d' $(FLAT_BAD_OUT)/constraints/qar_top_func.sdc
	@if grep -q '^source /opt/signoff/sdc.tcl$$' $(FLAT_BAD_OUT)/constraints/qar_top_func.sdc \
	   || cmp -s $(FLAT_CONSTRAINTS)/qar_top_func.sdc $(FLAT_BAD_OUT)/constraints/qar_top_func.sdc; then \
	  echo "check-flat-bad: the helper line was not removed"; exit 1; fi
	$(FLAT_ENV) FLAT_OUT=$(FLAT_BAD_OUT) FLAT_CONSTRAINTS=$(FLAT_BAD_OUT)/constraints \
	  FLAT_MODE=func FLAT_CORNER=FF \
	  tests/cases/expect.sh flat_no_helper $(FLAT_BAD_OUT)/flat_no_helper.log fail \
	  "does not load the budget helper exactly once" -- \
	  timeout $(FLAT_TIMEOUT) sta -no_init -exit scripts/flat_timing.tcl
