# ============================================================================
# checks.mk
# Floorplan, scan and SLVT share checks of both levels
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

CHECK_DIR            := $(BUILD)/checks
CHECK_TIMEOUT        ?= 1200
CHECK_RUN            := timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1

CHECK_SLICE_DB       ?= $(BUILD)/qar_slice/place.odb
CHECK_TOP_DB         ?= $(BUILD)/qar_top/place.odb
CHECK_SLICE_NETLIST  ?= $(BUILD)/qar_slice/synth.v
CHECK_SLICE_SETTINGS ?= flow/slice flow/common
CHECK_TOP_SETTINGS   ?= flow/top flow/common
CHECK_VT_SLICE       ?= $(CHECK_SLICE_DB)
CHECK_VT_TOP         ?= $(CHECK_TOP_DB)

.PHONY: check-floorplan-slice check-floorplan-top check-vt-slice check-vt-top check-bad-inputs

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan-slice: $(CHECK_SLICE_DB)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	FLOORPLAN_LEVEL=slice FLOORPLAN_DB=$(CHECK_SLICE_DB) FLOORPLAN_SETTINGS="$(CHECK_SLICE_SETTINGS)" \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan_slice.log

check-floorplan-top: $(CHECK_TOP_DB)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	FLOORPLAN_LEVEL=top FLOORPLAN_DB=$(CHECK_TOP_DB) FLOORPLAN_SETTINGS="$(CHECK_TOP_SETTINGS)" \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan_top.log

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-vt-slice: $(CHECK_VT_SLICE)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	VT_INPUT=$(CHECK_VT_SLICE) $(CHECK_RUN) scripts/check_vt_share.tcl 2>&1 | tee $(CHECK_DIR)/vt_slice.log

check-vt-top: $(CHECK_VT_TOP)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	VT_INPUT=$(CHECK_VT_TOP) $(CHECK_RUN) scripts/check_vt_share.tcl 2>&1 | tee $(CHECK_DIR)/vt_top.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case is made afresh from the slice's good database, netlist and
# settings, and each check must give its case the outcome and message below.
CHECK_CASES          := $(CHECK_DIR)/cases
CHECK_EXPECT         := tests/cases/expect.sh

check-bad-inputs: $(CHECK_SLICE_DB) $(CHECK_SLICE_NETLIST)
	rm -rf $(CHECK_CASES)
	mkdir -p $(CHECK_CASES)
	CASE_IN=$(CHECK_SLICE_DB) CASE_OUT=$(CHECK_CASES)/bank1_r0.odb \
	  $(CHECK_RUN) tests/cases/turn_bank1_macro.tcl > $(CHECK_CASES)/bank1_r0_make.log 2>&1
	tests/cases/raise_routing_layer.sh $(CHECK_CASES)/settings_m7 $(CHECK_SLICE_SETTINGS)
	tests/cases/make_all_slvt.sh $(CHECK_SLICE_NETLIST) $(CHECK_CASES)/all_slvt.v
	FLOORPLAN_LEVEL=slice FLOORPLAN_DB=$(CHECK_CASES)/bank1_r0.odb FLOORPLAN_SETTINGS="$(CHECK_SLICE_SETTINGS)" \
	  $(CHECK_EXPECT) bank1_r0 $(CHECK_CASES)/bank1_r0.log fail "bank 1 needs MX" -- \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=slice FLOORPLAN_DB=$(CHECK_SLICE_DB) FLOORPLAN_SETTINGS=$(CHECK_CASES)/settings_m7 \
	  $(CHECK_EXPECT) settings_m7 $(CHECK_CASES)/settings_m7.log fail "MAX_ROUTING_LAYER is M7" -- \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=slice FLOORPLAN_DB=$(CHECK_CASES)/missing.odb FLOORPLAN_SETTINGS="$(CHECK_SLICE_SETTINGS)" \
	  $(CHECK_EXPECT) missing_db $(CHECK_CASES)/missing_db.log fail "cannot read database" -- \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	VT_INPUT=$(CHECK_CASES)/all_slvt.v \
	  $(CHECK_EXPECT) all_slvt $(CHECK_CASES)/all_slvt.log fail "above the 32.0 % limit" -- \
	  $(CHECK_RUN) scripts/check_vt_share.tcl
	VT_INPUT=tests/cases/vt_over_limit.v \
	  $(CHECK_EXPECT) vt_over_limit $(CHECK_CASES)/vt_over_limit.log fail "SLVT share 36.0 % is above" -- \
	  $(CHECK_RUN) scripts/check_vt_share.tcl
	VT_INPUT=tests/cases/vt_at_limit.v \
	  $(CHECK_EXPECT) vt_at_limit $(CHECK_CASES)/vt_at_limit.log pass "check_vt_share: passed" -- \
	  $(CHECK_RUN) scripts/check_vt_share.tcl
	VT_INPUT=tests/cases/vt_unparsed.v \
	  $(CHECK_EXPECT) vt_unparsed $(CHECK_CASES)/vt_unparsed.log fail "cannot parse statement" -- \
	  $(CHECK_RUN) scripts/check_vt_share.tcl
	$(CHECK_EXPECT) route_memory_short $(CHECK_CASES)/route_memory_short.log fail "route: not started" -- \
	  flow/top/route_guard.sh $(CHECK_CASES)/route_short.log $(CHECK_CASES)/route_short.rpt 100000 -- true
	ROUTE_GUARD_FLOOR_GB=100000 \
	  $(CHECK_EXPECT) route_memory_floor $(CHECK_CASES)/route_memory_floor.log fail "route: stopped" -- \
	  flow/top/route_guard.sh $(CHECK_CASES)/route_floor.log $(CHECK_CASES)/route_floor.rpt 1 -- sleep 60
	$(CHECK_EXPECT) route_memory_good $(CHECK_CASES)/route_memory_good.log pass "router peak resident" -- \
	  bash -c 'flow/top/route_guard.sh $(CHECK_CASES)/route_good.log $(CHECK_CASES)/route_good.rpt 1 -- true && cat $(CHECK_CASES)/route_good.rpt'
	printf '_1_\nplace2\n' > $(CHECK_CASES)/eco_removed.txt
	printf '_1_\nplace2\n_3_\n' > $(CHECK_CASES)/eco_removed_more.txt
	python3 eco/scripts/frozen_table.py $(CHECK_CASES)/eco_removed.txt $(CHECK_CASES)/eco_frozen.toml \
	  > $(CHECK_CASES)/eco_frozen_write.log 2>&1
	$(CHECK_EXPECT) eco_table_good $(CHECK_CASES)/eco_table_good.log pass "matches the ECO's 2 removed cells" -- \
	  python3 eco/scripts/frozen_table.py $(CHECK_CASES)/eco_removed.txt $(CHECK_CASES)/eco_frozen.toml --check
	$(CHECK_EXPECT) eco_table_more $(CHECK_CASES)/eco_table_more.log fail "differs from the ECO's removed cells" -- \
	  python3 eco/scripts/frozen_table.py $(CHECK_CASES)/eco_removed_more.txt $(CHECK_CASES)/eco_frozen.toml --check
	$(CHECK_EXPECT) eco_cone_target $(CHECK_CASES)/eco_cone_target.log fail "target no_such_net (net no_such_net) has no driving cell" -- \
	  python3 eco/scripts/eco_cone.py $(CHECK_SLICE_NETLIST) $(ECO_LEFS) --target no_such_net --out $(CHECK_CASES)/eco_cone.json
