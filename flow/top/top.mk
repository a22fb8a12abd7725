# ============================================================================
# top.mk
# Synthesis, floorplan, power grid and placement of qar_top
# ============================================================================

TOP_OUT       := $(BUILD)/qar_top
TOP_RTL       ?= $(wildcard rtl/*.sv)
TOP_SDC       ?= constraints/qar_top_func.sdc
TOP_SLICE_LEF ?= $(BUILD)/qar_slice/views/qar_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/qar_slice/views/qar_slice_ss.lib
TOP_SLICE_FF_LIB ?= $(BUILD)/qar_slice/views/qar_slice_ff.lib
TOP_SLICE_TT_LIB ?= $(BUILD)/qar_slice/views/qar_slice_tt.lib
TOP_SLICE_GDS ?= $(BUILD)/qar_slice/final.gds

ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
TOP_VTS       := LVT RVT SLVT

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# sub-make's command line. DFFHQx4 has no scan twin.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
            $(TOP_SLICE_LEF)
TOP_SS_LIBS := $(foreach vt,$(TOP_VTS),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
               $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
               $(TOP_SLICE_LIB)

# The kit also holds a later RVT SIMPLE view at FF (250407), which would load
# the same cells twice
TOP_FF_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,$(TOP_VTS),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
               $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
               $(TOP_SLICE_FF_LIB)

# TT serves the patch stage, which reads clock slews where sign-off reads them
TOP_TT_LIBS := $(foreach vt,$(TOP_VTS),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
               $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
               $(TOP_SLICE_TT_LIB)

# TOP_FINAL_SOURCE=route builds the final database from the routed one, with
# the router's markers left in it and listed
TOP_FINAL_SOURCE ?= eco
TOP_FINAL_STAGE  := $(if $(filter route,$(TOP_FINAL_SOURCE)),route,eco)

TOP_ENV := TOP_OUT=$(TOP_OUT) TOP_SDC=$(TOP_SDC) THREADS=$(THREADS) \
           TOP_FINAL_STAGE=$(TOP_FINAL_STAGE) \
           TOP_LEFS="$(TOP_LEFS)" TOP_SS_LIBS="$(TOP_SS_LIBS)" \
           TOP_FF_LIBS="$(TOP_FF_LIBS)" TOP_TT_LIBS="$(TOP_TT_LIBS)" \
           TOP_SPEF=$(TOP_OUT)/patch.spef \
           TOP_DONT_USE="$(TOP_DONT_USE)"

# Each stage runs in its own session and stops the build on a Tcl error. A
# stage that fails after writing its database loses it, so that make never
# takes the stage for done.
define top_openroad
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	set -o pipefail; $(TOP_ENV) openroad -no_init -exit flow/top/$(1).tcl \
	  2>&1 | tee $(TOP_OUT)/logs/$(1).log || { rm -f $@; exit 1; }
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-place-report top-cts top-route top-patch \
        top-eco top-final

top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/floorplan.odb
top-pdn: $(TOP_OUT)/pdn.odb
top-place: $(TOP_OUT)/place.odb
top-place-report: $(TOP_OUT)/reports/congestion.rpt
top-cts: $(TOP_OUT)/cts.odb
top-route: $(TOP_OUT)/route.odb
top-patch: $(TOP_OUT)/patch.odb
top-eco: $(TOP_OUT)/eco.odb
top-final: $(TOP_OUT)/final.gds

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# The previous stage is an order-only prerequisite, so that it is brought up
# to date before its content is hashed.
# Synthesis keeps the slice as a black box and takes its period from
# config.mk, so the slice's pins (its LEF) are its only input from the slice,
# and the SDC and the slice's timing views are not.
$(TOP_OUT)/hash/synth: FORCE | $(BUILD)/qar_slice/views/READY
	@flow/update_hash.sh $@ $(TOP_RTL) $(TOP_SLICE_LEF) flow/top/config.mk

$(TOP_OUT)/hash/floorplan: FORCE | $(TOP_OUT)/synth.v
	@flow/update_hash.sh $@ $(TOP_OUT)/synth.v $(TOP_SLICE_LEF) \
	  flow/top/floorplan.tcl flow/common/scan_swap.tcl

$(TOP_OUT)/hash/pdn: FORCE | $(TOP_OUT)/floorplan.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/floorplan.odb flow/top/pdn.tcl

$(TOP_OUT)/hash/place: FORCE | $(TOP_OUT)/pdn.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/pdn.odb $(TOP_SDC) $(TOP_SLICE_LIB) \
	  flow/top/place.tcl flow/common/scan_stitch.tcl

$(TOP_OUT)/hash/cts: FORCE | $(TOP_OUT)/place.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/place.odb $(TOP_SDC) $(TOP_SLICE_LIB) \
	  $(TOP_SLICE_FF_LIB) flow/top/cts.tcl flow/top/cts_check.tcl \
	  flow/top/hold_cells.tcl

$(TOP_OUT)/hash/route: FORCE | $(TOP_OUT)/cts.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/cts.odb flow/top/route.tcl flow/top/hold_cells.tcl \
	  flow/top/route_guard.sh

# The patch stage reads the router's extraction, both modes' constraints
# and the views of the three corners; the ECO stage reads the patch's
# database and extraction and the router's markers
TOP_SHIFT_SDC ?= constraints/qar_top_shift.sdc
TOP_PATCH_TCL := $(addprefix flow/top/,patch_hold.tcl patch_place.tcl patch_route.tcl \
                   patch_merge.tcl patch_extract.tcl patch_check.tcl patch_common.tcl eco_common.tcl) \
                 eco/scripts/wire_shapes.tcl
TOP_ECO_TCL   := $(addprefix flow/top/,eco.tcl eco_hold.tcl eco_check.tcl eco_common.tcl patch_common.tcl)

$(TOP_OUT)/hash/patch: FORCE | $(TOP_OUT)/route.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/route.odb $(TOP_OUT)/route.spef $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  $(TOP_SLICE_LIB) $(TOP_SLICE_TT_LIB) $(TOP_SLICE_FF_LIB) $(TOP_PATCH_TCL)

$(TOP_OUT)/hash/eco: FORCE | $(TOP_OUT)/patch.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/patch.odb $(TOP_OUT)/patch.spef \
	  $(TOP_OUT)/reports/route_drc.rpt $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ECO_TCL)

$(TOP_OUT)/hash/final: FORCE | $(TOP_OUT)/$(TOP_FINAL_STAGE).odb
	@echo "source $(TOP_FINAL_STAGE)" > $(TOP_OUT)/hash/final_source.new
	@cmp -s $(TOP_OUT)/hash/final_source.new $(TOP_OUT)/hash/final_source \
	  || mv $(TOP_OUT)/hash/final_source.new $(TOP_OUT)/hash/final_source
	@rm -f $(TOP_OUT)/hash/final_source.new
	@flow/update_hash.sh $@ $(TOP_OUT)/$(TOP_FINAL_STAGE).odb \
	  $(TOP_OUT)/reports/$(TOP_FINAL_STAGE)_drc.rpt flow/top/final.tcl $(TOP_OUT)/hash/final_source

$(TOP_OUT)/hash/place-report: FORCE | $(TOP_OUT)/place.odb
	@flow/update_hash.sh $@ $(TOP_OUT)/place.odb flow/top/congestion.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_ORFS := $(abspath $(TOP_OUT)/orfs)

$(TOP_OUT)/synth.v: $(TOP_OUT)/hash/synth
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	rm -f $(TOP_ORFS)/results/asap7/qar_top/base/1_*
	set -o pipefail; $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS) \
	  TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath $(TOP_SDC)) \
	  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	  TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(THREADS) \
	  $(TOP_ORFS)/results/asap7/qar_top/base/1_2_yosys.v \
	  2>&1 | tee $(TOP_OUT)/logs/synth.log
	cp $(TOP_ORFS)/results/asap7/qar_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/qar_top/base/synth_stat.txt \
	  $(TOP_OUT)/reports/synth_stat.txt

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/hash/floorplan
	$(call top_openroad,floorplan)

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/hash/pdn
	$(call top_openroad,pdn)

$(TOP_OUT)/place.odb: $(TOP_OUT)/hash/place
	$(call top_openroad,place)

# The tree and its repair, then a setup report at SS alone, as sign-off
# loads it
$(TOP_OUT)/cts.odb: $(TOP_OUT)/hash/cts
	$(call top_openroad,cts)
	$(call top_openroad,cts_check)

# The router runs at a pinned thread count, so that its result repeats
# whatever THREADS says. Its memory peaks in the first stubborn tiles pass,
# where every worker of a batch keeps its checker, with the fixed shapes of
# its window, until the batch ends, about 0.5 GB for each marker left; run
# 13 read 38.7 GB there at twelve threads with 39 markers, run 12b 45.8 GB
# with 44. Fewer threads do not lower that peak, since it is set by the
# workers kept and not by those running. The stage does not start with less
# than TOP_ROUTE_MEMORY_GB available and stops itself before the machine
# runs out.
TOP_ROUTE_THREADS   := 12
TOP_ROUTE_MEMORY_GB ?= 40

$(TOP_OUT)/route.odb: $(TOP_OUT)/hash/route
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) flow/top/route_guard.sh \
	  $(TOP_OUT)/logs/route.log $(TOP_OUT)/reports/route_memory.rpt $(TOP_ROUTE_MEMORY_GB) \
	  -- openroad -no_init -exit flow/top/route.tcl || { tail -n 30 $(TOP_OUT)/logs/route.log; rm -f $@; exit 1; }

# The patch stage adds hold delay on input port paths at FF in each mode
# (port buffer swaps, and hold buffers where those are not enough), buffers
# far register clock pins over the target slew at TT, places the new cells
# with every other cell locked, routes their nets with every other wire
# held, in rounds until the router's checker finds no new marker, and
# extracts the result; then it times that at TT and at FF in both modes. Each session loads one corner and one mode.
# The patch's route runs in rounds, each a session of its own, until one
# leaves no new marker (flow/top/patch_route.tcl)
TOP_PATCH_ROUNDS := 4

define top_patch_session
	set -o pipefail; $(TOP_ENV) $(2) openroad -no_init -exit flow/top/$(1).tcl 2>&1 \
	  | tee $(TOP_OUT)/logs/$(1)$(3).log || { rm -f $(TOP_OUT)/patch.odb; exit 1; }
endef

$(TOP_OUT)/patch.odb: $(TOP_OUT)/hash/patch
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	rm -f $@ $(TOP_OUT)/patch.spef $(TOP_OUT)/patch_func.odb $(TOP_OUT)/patch_hold.odb \
	  $(TOP_OUT)/patch_wires.txt $(TOP_OUT)/reports/patch_nets.txt $(TOP_OUT)/patch_route_*.def \
	  $(TOP_OUT)/patch_free_*.txt $(TOP_OUT)/patch_routed_*.txt
	$(call top_patch_session,patch_hold,TOP_PATCH_MODE=func TOP_PATCH_SDC=$(TOP_SDC) \
	  TOP_PATCH_IN=$(TOP_OUT)/route.odb TOP_PATCH_OUT=$(TOP_OUT)/patch_func.odb,_func)
	$(call top_patch_session,patch_hold,TOP_PATCH_MODE=shift TOP_PATCH_SDC=$(TOP_SHIFT_SDC) \
	  TOP_PATCH_IN=$(TOP_OUT)/patch_func.odb TOP_PATCH_OUT=$(TOP_OUT)/patch_hold.odb,_shift)
	$(call top_patch_session,patch_place,THREADS=$(TOP_ROUTE_THREADS),)
	set -o pipefail; for session in check:0 $$(seq -f route:%g $(TOP_PATCH_ROUNDS) | sed 's/\(route:\)\(.*\)/\1\2 check:\2/'); do \
	  [ -f $(TOP_OUT)/patch_wires.txt ] && break; \
	  $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) TOP_PATCH_STEP=$${session%%:*} TOP_PATCH_ROUND=$${session##*:} \
	    TOP_PATCH_ROUNDS=$(TOP_PATCH_ROUNDS) openroad -no_init -exit flow/top/patch_route.tcl 2>&1 \
	    | tee $(TOP_OUT)/logs/patch_$${session%%:*}_$${session##*:}.log \
	    || { rm -f $(TOP_OUT)/patch.odb; exit 1; }; \
	done; test -f $(TOP_OUT)/patch_wires.txt
	$(call top_patch_session,patch_merge,,)
	$(call top_patch_session,patch_extract,,)
	$(call top_patch_session,patch_check,TOP_PATCH_CORNER=TT TOP_PATCH_MODE=func TOP_PATCH_SDC=$(TOP_SDC),_tt_func)
	$(call top_patch_session,patch_check,TOP_PATCH_CORNER=FF TOP_PATCH_MODE=func TOP_PATCH_SDC=$(TOP_SDC),_ff_func)
	$(call top_patch_session,patch_check,TOP_PATCH_CORNER=FF TOP_PATCH_MODE=shift TOP_PATCH_SDC=$(TOP_SHIFT_SDC),_ff_shift)

# The patch stage's timing check, seen to fail on the routed database before
# the patch, whose 12 register clock pins over the slew limit at TT and hold
# misses at FF in the shift mode top run 16 recorded (runs/qar_top_route.rst,
# section 16), and to pass on the patched one. Should a routed database come
# without those misses, its cases fail here and want another bad input.
PATCH_CASES := $(BUILD)/checks/patch_cases
.PHONY: check-patch-bad
check-patch-bad: $(TOP_OUT)/patch.odb
	rm -rf $(PATCH_CASES)
	mkdir -p $(PATCH_CASES)
	$(TOP_ENV) TOP_PATCH_REPORTS=$(PATCH_CASES) TOP_PATCH_DB=$(TOP_OUT)/route.odb \
	  TOP_PATCH_SPEF=$(TOP_OUT)/route.spef TOP_PATCH_CORNER=TT TOP_PATCH_MODE=func TOP_PATCH_SDC=$(TOP_SDC) \
	  tests/cases/expect.sh patch_routed_tt $(PATCH_CASES)/patch_routed_tt.log fail \
	  "register clock pins over 60.0 ps at TT" -- openroad -no_init -exit flow/top/patch_check.tcl
	$(TOP_ENV) TOP_PATCH_REPORTS=$(PATCH_CASES) TOP_PATCH_DB=$(TOP_OUT)/route.odb \
	  TOP_PATCH_SPEF=$(TOP_OUT)/route.spef TOP_PATCH_CORNER=FF TOP_PATCH_MODE=shift TOP_PATCH_SDC=$(TOP_SHIFT_SDC) \
	  tests/cases/expect.sh patch_routed_ff $(PATCH_CASES)/patch_routed_ff.log fail \
	  "hold misses at FF in shift" -- openroad -no_init -exit flow/top/patch_check.tcl
	$(TOP_ENV) TOP_PATCH_REPORTS=$(PATCH_CASES) TOP_PATCH_CORNER=TT TOP_PATCH_MODE=func TOP_PATCH_SDC=$(TOP_SDC) \
	  tests/cases/expect.sh patch_good_tt $(PATCH_CASES)/patch_good_tt.log pass \
	  "patch_check: passed at TT in func" -- openroad -no_init -exit flow/top/patch_check.tcl

# The ECO stage changes no wire. It removes the grid's via stacks at the
# router's markers and swaps threshold voltage flavors at SS, takes swaps
# back where FF hold needs them in each mode, and times the result at SS,
# each in a session of one corner and one mode.
define top_eco_hold
	set -o pipefail; $(TOP_ENV) TOP_ECO_MODE=$(1) TOP_ECO_SDC=$(2) TOP_ECO_IN=$(3) TOP_ECO_OUT=$(4) \
	  openroad -no_init -exit flow/top/eco_hold.tcl 2>&1 | tee $(TOP_OUT)/logs/eco_hold_$(1).log \
	  || { rm -f $@ $(4); exit 1; }
endef

$(TOP_OUT)/eco.odb: $(TOP_OUT)/hash/eco
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	rm -f $@ $(TOP_OUT)/eco_speed.odb $(TOP_OUT)/eco_func.odb
	set -o pipefail; $(TOP_ENV) openroad -no_init -exit flow/top/eco.tcl \
	  2>&1 | tee $(TOP_OUT)/logs/eco.log || { rm -f $(TOP_OUT)/eco_speed.odb; exit 1; }
	$(call top_eco_hold,func,$(TOP_SDC),$(TOP_OUT)/eco_speed.odb,$(TOP_OUT)/eco_func.odb)
	$(call top_eco_hold,shift,$(TOP_SHIFT_SDC),$(TOP_OUT)/eco_func.odb,$@)
	set -o pipefail; $(TOP_ENV) openroad -no_init -exit flow/top/eco_check.tcl \
	  2>&1 | tee $(TOP_OUT)/logs/eco_check.log || { rm -f $@; exit 1; }

$(TOP_OUT)/final.odb: $(TOP_OUT)/hash/final
	$(call top_openroad,final)

# The slice's layout is merged from its own GDS. The fakeregfile has no
# layout, so its cell stays empty. Any other warning from the stream stops
# the stage, apart from the DEF's unit and KLayout's joining of path ends.
$(TOP_OUT)/klayout.lyt: $(SLICE_LYT) $(TOP_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir /
	sed 's#<lef-files>#&/#g' $@.tmp > $@
	@rm -f $@.tmp
	@! grep -q '<lef-files>/\.' $@ || { echo "klayout.lyt: relative LEF path"; rm -f $@; exit 1; }

# $(1) is the slice's GDS and $(2) the folder of the stream's log; the ECO
# streams the same top database with the ECO slice's GDS
define top_stream
	@rm -f $@
	@mkdir -p $(2)
	GDS_ALLOW_EMPTY="fake.*" klayout -zz \
	  -rd design_name=qar_top -rd in_def=$(abspath $(TOP_OUT))/final.def \
	  -rd in_files="$(SLICE_GDS) $(abspath $(1))" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(abspath $(TOP_OUT))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -n 40 $(2)/gds.log; rm -f $@; exit 1; }
	@! grep -in "warn\|error" $(2)/gds.log \
	  | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match\|Joining path" \
	  || { rm -f $@; exit 1; }
endef

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(TOP_OUT)/klayout.lyt $(TOP_SLICE_GDS)
	$(call top_stream,$(TOP_SLICE_GDS),$(TOP_OUT)/logs)

# The GUI session returns 0 even when its script fails, so its outputs are
# removed first and must exist afterwards.
$(TOP_OUT)/reports/congestion.rpt: $(TOP_OUT)/hash/place-report
	@mkdir -p $(TOP_OUT)/logs
	rm -f $@ $(TOP_OUT)/reports/place.png
	set -o pipefail; $(TOP_ENV) QT_QPA_PLATFORM=offscreen \
	  TOP_PICTURE=$(TOP_OUT)/reports/place.png \
	  timeout 3600 openroad -no_init -gui flow/top/congestion.tcl \
	  2>&1 | tee $(TOP_OUT)/logs/congestion.log
	test -s $@
	test -s $(TOP_OUT)/reports/place.png

# ----------------------------------------------------------------------------
# Layout picture of the placed top
# ----------------------------------------------------------------------------

TOP_PICTURE_LEFS = $(filter-out %qar_slice.lef,$(TOP_LEFS)) $(abspath $(TOP_SLICE_LEF))

$(TOP_OUT)/place.def: $(TOP_OUT)/place.odb
	echo 'read_db $<; write_def $@' | openroad -no_init -exit > $(TOP_OUT)/logs/place_def.log 2>&1

$(TOP_OUT)/layout.png: $(TOP_OUT)/place.def flow/common/layout_picture.py
	klayout -b -r flow/common/layout_picture.py -rd def=$< \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd picture=$@ -rd width=900 \
	  > $(TOP_OUT)/logs/picture.log 2>&1

.PHONY: top-picture
top-picture: $(TOP_OUT)/layout.png

# Routed layout picture, signal wires by layer
$(TOP_OUT)/final.png: $(TOP_OUT)/final.odb flow/common/layout_picture.py
	klayout -b -r flow/common/layout_picture.py -rd def=$(TOP_OUT)/final.def \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd picture=$@ -rd width=1200 -rd routed=1 \
	  > $(TOP_OUT)/logs/final_picture.log 2>&1

.PHONY: top-final-picture
top-final-picture: $(TOP_OUT)/final.png

# ----------------------------------------------------------------------------
# Grid-only IR probe
# ----------------------------------------------------------------------------

# Sizes the grid on pdn.odb with the slices' power and the sign-off feed
# points; no check, no verdict (flow/top/ir_probe.tcl). The slices' power is
# the first full sign-off run's, 54.0 mW each at the typical corner.
TOP_PROBE_SLICE_MW ?= 54.0

.PHONY: top-ir-probe
top-ir-probe: $(TOP_OUT)/pdn.odb signoff/qar_top_power.toml flow/top/ir_probe.tcl
	@mkdir -p $(TOP_OUT)/reports
	set -o pipefail; PROBE_DB=$(TOP_OUT)/pdn.odb PROBE_POWER_TOML=signoff/qar_top_power.toml \
	  PROBE_SLICE_MW=$(TOP_PROBE_SLICE_MW) PROBE_LIBS="$(TOP_SS_LIBS)" THREADS=$(THREADS) \
	  openroad -no_init -exit flow/top/ir_probe.tcl 2>&1 | tee $(TOP_OUT)/logs/ir_probe.log \
	  | grep '^ir_probe:\|^FAIL' > $(TOP_OUT)/reports/ir_probe.rpt
	@cat $(TOP_OUT)/reports/ir_probe.rpt
	@grep -q 'worst VDD drop' $(TOP_OUT)/reports/ir_probe.rpt
