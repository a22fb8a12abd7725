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
ECO_THREADS ?= $(or $(THREADS),1)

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
# mismatch, and sequences 4 and 13 and the reset case, which carry nothing,
# must pass. The two cases of the frozen design's PEND and reset repairs run
# here as well, pend_nomatch with the carries that the rule adds.

ECO_TB_PATCH   ?= eco/tb/replace_rule.patch
ECO_CASES      := eco_s1 eco_s2 eco_s3 eco_s4 eco_s5 eco_s6 eco_s7 eco_s8 eco_s9 eco_s10 \
                  eco_s11 eco_s12 eco_s13 eco_slice pend_nomatch reset_leg_ready
ECO_NO_CARRY   := eco_s4 eco_s13 reset_leg_ready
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

# ----------------------------------------------------------------------------
# ECO on the frozen routed slice
# ----------------------------------------------------------------------------

# The frozen slice's routed database and netlist are the start. The cones of
# the changed endpoints come from the patched RTL's synthesis: the 32 LIVE
# size bits of the record written back (the bits that the carry can change)
# and the report bit that says a record is new or was carried into.
ECO_SLICE      ?= $(BUILD)/qar_slice_eco
ECO_FROZEN     ?= $(BUILD)/qar_slice
ECO_SLICE_SDC  := $(abspath constraints/qar_slice_func.sdc)
ECO_ASAP7      := $(FLOW_HOME)/platforms/asap7
ECO_LEFS       := $(foreach flavor,R L SL,$(ECO_ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                  $(ECO_ASAP7)/lef/fakeregfile_128x64.lef
ECO_LIBERTY     = $(sort $(wildcard $(foreach group,AO OA SIMPLE INVBUF,$(foreach flavor,R L SL, \
                    $(ECO_ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_2[0-2]*.lib.gz))))
ECO_TARGETS    := $(foreach bit,$(shell seq 56 71) $(shell seq 88 103),record_out[$(bit)]) \
                  's2_report[127]$$_DFF_P_:D'

# Setup margin at SS of the placement session (estimated parasitics, which
# read the frozen slice 12.6 ps better than its extraction) and of the last
# session (extracted), and the floor that no flavor swap may take hold at FF
# under
ECO_PLACE_MARGIN_PS ?= 25
ECO_ROUTE_MARGIN_PS ?= 15
ECO_HOLD_FLOOR_PS   ?= 8

# Frozen nets with wire within this distance of a new cell are routed
# again; with ECO_FREE_ALL = 1, every net is, each along its frozen wire.
# The route with the other frozen wires held did not converge (the runs
# record of the slice ECO, trials 5 to 9), so the full route is the default
ECO_FREE_HALO_UM ?= 2.0
ECO_FREE_ALL     ?= 1
# A frozen driver that the new loads take over this fraction of its
# capacitance limit (placement estimate) has the new loads moved onto a new
# buffer of this master
ECO_CAP_FRACTION ?= 0.8
ECO_CAP_BUFFER   ?= BUFx4f_ASAP7_75t_SL
# and so has a frozen logic cell (not a buffer) with this many new loads
ECO_CAP_NEW_LOADS ?= 8
ECO_PARAMS = place_margin=$(ECO_PLACE_MARGIN_PS) route_margin=$(ECO_ROUTE_MARGIN_PS) \
             hold_floor=$(ECO_HOLD_FLOOR_PS) free_halo=$(ECO_FREE_HALO_UM) free_all=$(ECO_FREE_ALL) \
             cap_fraction=$(ECO_CAP_FRACTION) cap_buffer=$(ECO_CAP_BUFFER) cap_new_loads=$(ECO_CAP_NEW_LOADS)

ECO_SLICE_ENV = ECO_FROZEN_DB=$(abspath $(ECO_FROZEN))/final.odb ECO_BUILD=$(abspath $(ECO_SLICE)) \
                ECO_CONE=$(abspath $(ECO_SLICE))/cone.json SLICE_SDC=$(ECO_SLICE_SDC) \
                ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) ECO_FREE_HALO_UM=$(ECO_FREE_HALO_UM) ECO_FREE_ALL=$(ECO_FREE_ALL) \
                ECO_CAP_FRACTION=$(ECO_CAP_FRACTION) ECO_CAP_BUFFER=$(ECO_CAP_BUFFER) ECO_CAP_NEW_LOADS=$(ECO_CAP_NEW_LOADS) THREADS=$(ECO_THREADS) FLOW_HOME=$(FLOW_HOME)

define eco_openroad
	@mkdir -p $(ECO_SLICE)/logs
	@echo "openroad $(1) > $(ECO_SLICE)/logs/$(2).log"
	@$(ECO_SLICE_ENV) $(3) openroad -no_init -no_splash -exit $(1) > $(ECO_SLICE)/logs/$(2).log 2>&1 \
	  || { grep -v 'STA-1111\|STA-1140' $(ECO_SLICE)/logs/$(2).log | tail -n 30; rm -f $@; exit 1; }
endef

.PHONY: eco-synth eco-slice eco-slice-views

eco-synth: eco-rtl
	$(MAKE) --no-print-directory -f Makefile slice-synth BUILD=$(BUILD) \
	  SLICE_BUILD=$(ECO_SYNTH) SLICE_RTL="$(ECO_SLICE_RTL)" THREADS=$(ECO_THREADS)

$(ECO_SLICE)/hash/cone: FORCE | eco-synth $(ECO_FROZEN)/final.gds
	@flow/update_hash.sh $@ $(ECO_SYNTH)/synth.v $(ECO_FROZEN)/final.v eco/scripts/eco_cone.py

$(ECO_SLICE)/cone.json: $(ECO_SLICE)/hash/cone
	python3 eco/scripts/eco_cone.py $(ECO_SYNTH)/synth.v $(ECO_LEFS) \
	  --target $(ECO_TARGETS) --frozen $(ECO_FROZEN)/final.v --liberty $(ECO_LIBERTY) \
	  --out $@.tmp | tee $(ECO_SLICE)/cone.log
	mv $@.tmp $@

# The parameters as a file, rewritten when they change, so that a stage
# that reads them is redone
$(ECO_SLICE)/params.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(ECO_PARAMS)" | cmp -s - $@ || echo "$(ECO_PARAMS)" > $@

$(ECO_SLICE)/hash/eco_place: $(ECO_SLICE)/cone.json $(ECO_SLICE)/params.txt FORCE
	@flow/update_hash.sh $@ $< $(ECO_SLICE)/params.txt $(ECO_FROZEN)/final.odb $(ECO_SLICE_SDC) eco/scripts/slice_eco.tcl \
	  eco/scripts/eco_swaps.tcl eco/scripts/wire_shapes.tcl flow/top/eco_common.tcl \
	  flow/common/read_asap7.tcl flow/common/report_timing.tcl eco/eco.mk

$(ECO_SLICE)/eco_place.odb: $(ECO_SLICE)/hash/eco_place
	$(call eco_openroad,eco/scripts/slice_eco.tcl,eco_place,ECO_SETUP_MARGIN_PS=$(ECO_PLACE_MARGIN_PS))

# The detailed route holds every frozen wire and routes the nets that the
# placement step left without wire
$(ECO_SLICE)/hash/eco_route: $(ECO_SLICE)/eco_place.odb FORCE
	@flow/update_hash.sh $@ $< $(ECO_SLICE)/params.txt $(ECO_SLICE)/eco_place.def $(ECO_SLICE)/eco_place.guide \
	  eco/scripts/slice_eco_route.tcl eco/scripts/wire_shapes.tcl flow/common/read_asap7.tcl

$(ECO_SLICE)/eco_route.odb: $(ECO_SLICE)/hash/eco_route
	$(call eco_openroad,eco/scripts/slice_eco_route.tcl,eco_route)

$(ECO_SLICE)/hash/eco: $(ECO_SLICE)/eco_route.odb FORCE
	@flow/update_hash.sh $@ $< eco/scripts/slice_eco_swaps.tcl \
	  eco/scripts/eco_swaps.tcl flow/top/eco_common.tcl

$(ECO_SLICE)/eco.odb: $(ECO_SLICE)/hash/eco
	$(call eco_openroad,eco/scripts/slice_eco_swaps.tcl,eco,ECO_SETUP_MARGIN_PS=$(ECO_ROUTE_MARGIN_PS))

# Fill, GDS and timing views come from the slice's own stages, run in the
# ECO's folder
$(ECO_SLICE)/hash/final: $(ECO_SLICE)/eco.odb FORCE
	@flow/update_hash.sh $@ $< flow/common/read_asap7.tcl flow/slice/final.tcl

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/hash/final
	$(call eco_openroad,flow/slice/final.tcl,final,SLICE_BUILD=$(abspath $(ECO_SLICE)))

$(ECO_SLICE)/klayout.lyt: $(ECO_FROZEN)/klayout.lyt
	cp $< $@

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb $(ECO_SLICE)/klayout.lyt
	$(call slice_stream,$(ECO_SLICE))

$(ECO_SLICE)/hash/views: $(ECO_SLICE)/eco.odb FORCE
	@flow/update_hash.sh $@ $< $(ECO_SLICE)/eco.sdc $(ECO_SLICE)/eco.spef \
	  flow/common/read_asap7.tcl flow/slice/views.tcl

$(ECO_SLICE)/views/ROUTED: $(ECO_SLICE)/hash/views
	$(call slice_views,eco,$(ECO_SLICE))
	@echo "views from the ECO's eco.odb" > $@

# The sign-off configuration's [frozen] table lists the removed cells. It
# is committed; the ECO's build fails if the ECO removes other cells than
# it lists, and make eco-frozen-table writes it anew.
.PHONY: eco-frozen-table eco-frozen-check
eco-frozen-table: $(ECO_SLICE)/eco_place.odb
	python3 eco/scripts/frozen_table.py $(ECO_SLICE)/reports/eco_removed.txt signoff/qar_slice-eco.frozen.toml

eco-frozen-check: $(ECO_SLICE)/eco_place.odb
	python3 eco/scripts/frozen_table.py $(ECO_SLICE)/reports/eco_removed.txt signoff/qar_slice-eco.frozen.toml --check

eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/ROUTED eco-frozen-check
eco-slice-views: $(ECO_SLICE)/views/ROUTED

# ----------------------------------------------------------------------------
# The top with the ECO slice
# ----------------------------------------------------------------------------

# The top's database stays as it is. Its layout is streamed again with the
# ECO slice's GDS, and flat timing reads the ECO slice at all eight
# placements.
ECO_TOP ?= $(BUILD)/qar_top_eco

$(ECO_TOP)/final.gds: $(TOP_OUT)/final.odb $(TOP_OUT)/klayout.lyt $(ECO_SLICE)/final.gds
	$(call top_stream,$(ECO_SLICE)/final.gds,$(ECO_TOP)/logs)

# The ECO top's database: the frozen top's final DEF read with the ECO
# slice's abstract. Its sign-off's [frozen] table compares it with the
# frozen top's database (the sign-off command refuses a start that is the
# final layout itself, which a plain copy was)
ECO_TOP_LEFS = $(filter-out %qar_slice.lef,$(TOP_LEFS)) $(abspath $(ECO_SLICE))/views/qar_slice.lef
$(ECO_TOP)/final.odb: $(TOP_OUT)/final.odb $(ECO_SLICE)/views/ROUTED eco/scripts/top_eco_db.tcl
	@mkdir -p $(ECO_TOP)/logs
	ECO_TOP_LEFS="$(ECO_TOP_LEFS)" ECO_TOP_DEF=$(abspath $(TOP_OUT))/final.def ECO_TOP_ODB=$(abspath $@) \
	  openroad -no_init -no_splash -exit eco/scripts/top_eco_db.tcl > $(ECO_TOP)/logs/db.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/db.log; rm -f $@; exit 1; }

.PHONY: eco-top eco-flat-timing
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.odb $(ECO_SLICE)/views/ROUTED

eco-flat-timing: eco-top
	$(MAKE) --no-print-directory -f Makefile flat-timing BUILD=$(BUILD) \
	  FLAT_OUT=$(BUILD)/flat_timing_eco \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE)/final.v FLAT_SLICE_SPEF=$(ECO_SLICE)/eco.spef
