# ============================================================================
# slice.mk
# Slice flow from synthesis through routing and GDS
# ============================================================================

SLICE_BUILD ?= $(BUILD)/qar_slice
SLICE_RTL   ?= $(abspath $(wildcard rtl/qar_slice*.sv) rtl/qar_rf_128x64.sv \
                 rtl/qar_clock_gate.sv rtl/qar_reset_sync.sv rtl/qar_sync.sv)
SLICE_SDC   ?= $(abspath constraints/qar_slice_func.sdc)

SLICE_ORFS     = $(abspath $(SLICE_BUILD)/orfs)
SLICE_NETLIST  = $(SLICE_ORFS)/results/asap7/qar_slice/base/1_2_yosys.v
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SLICE_COMMON   = flow/common/read_asap7.tcl
SLICE_LYT      = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
SLICE_GDS      = $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# Each stage takes its paths from the environment and writes its own log.
# A failed stage deletes its database, which may already have been written,
# so that make never takes it for done.
SLICE_ENV = SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_SDC=$(SLICE_SDC) \
            THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

define slice_openroad
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "openroad $(1) > $(SLICE_BUILD)/logs/$(2).log"
	@$(SLICE_ENV) openroad -no_init -no_splash -exit $(1) \
	  > $(SLICE_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(SLICE_BUILD)/logs/$(2).log; rm -f $@; exit 1; }
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-views slice-picture \
        slice-cts slice-route slice-eco slice-final slice-views-route slice-views-place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/hash/synth: FORCE
	@flow/update_hash.sh $@ $(SLICE_RTL) flow/slice/config.mk

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/hash/synth
	rm -rf $(SLICE_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/slice/config.mk) \
	  WORK_HOME=$(SLICE_ORFS) \
	  SLICE_RTL="$(SLICE_RTL)" SLICE_SDC=$(SLICE_SDC) \
	  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	  NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys > /dev/null \
	  || { tail -n 40 $(SLICE_ORFS)/logs/asap7/qar_slice/base/1_2_yosys.log; exit 1; }
	cp $(SLICE_NETLIST) $@

slice-synth: $(SLICE_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/hash/floorplan: $(SLICE_BUILD)/synth.v FORCE
	@flow/update_hash.sh $@ $< $(SLICE_COMMON) \
	  flow/slice/floorplan.tcl flow/slice/grid.tcl flow/common/scan_swap.tcl

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/hash/floorplan
	$(call slice_openroad,flow/slice/floorplan.tcl,floorplan)

$(SLICE_BUILD)/hash/pdn: $(SLICE_BUILD)/floorplan.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_COMMON) flow/slice/pdn.tcl flow/slice/grid.tcl

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/hash/pdn
	$(call slice_openroad,flow/slice/pdn.tcl,pdn)

$(SLICE_BUILD)/hash/place: $(SLICE_BUILD)/pdn.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_SDC) $(SLICE_COMMON) flow/slice/place.tcl \
	  flow/common/report_timing.tcl flow/common/scan_stitch.tcl

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/hash/place
	$(call slice_openroad,flow/slice/place.tcl,place)

slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb

# ----------------------------------------------------------------------------
# Clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/hash/cts: $(SLICE_BUILD)/place.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_SDC) $(SLICE_COMMON) flow/slice/cts.tcl \
	  flow/common/report_timing.tcl

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/hash/cts
	$(call slice_openroad,flow/slice/cts.tcl,cts)

$(SLICE_BUILD)/hash/route: $(SLICE_BUILD)/cts.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_SDC) $(SLICE_COMMON) flow/slice/route.tcl \
	  flow/common/report_timing.tcl

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/hash/route
	$(call slice_openroad,flow/slice/route.tcl,route)

# Electrical repair on the routed database, with the extracted parasitics
$(SLICE_BUILD)/hash/eco: $(SLICE_BUILD)/route.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_SDC) $(SLICE_COMMON) flow/slice/eco.tcl \
	  flow/common/report_timing.tcl

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/hash/eco
	$(call slice_openroad,flow/slice/eco.tcl,eco)

$(SLICE_BUILD)/hash/final: $(SLICE_BUILD)/eco.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_COMMON) flow/slice/final.tcl

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/hash/final
	$(call slice_openroad,flow/slice/final.tcl,final)

# The kit's layer map is in its KLayout technology, whose LEF paths are
# written out in full here, so that the DEF can be streamed from any folder
# with its vias. The macro has no layout, so its cell stays empty. Any other
# warning from the stream stops the stage, apart from the DEF's unit and
# KLayout's joining of short path ends.
$(SLICE_BUILD)/klayout.lyt: $(SLICE_LYT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	  --lef-files $(SLICE_LEFS) --reference-dir /
	sed 's#<lef-files>#&/#g' $@.tmp > $@
	@rm -f $@.tmp
	@! grep -q '<lef-files>/\.' $@ || { echo "klayout.lyt: relative LEF path"; rm -f $@; exit 1; }

# $(1) is the folder of final.def and klayout.lyt; the ECO streams its own
define slice_stream
	@rm -f $@
	@mkdir -p $(1)/logs
	GDS_ALLOW_EMPTY="fake.*" klayout -zz \
	  -rd design_name=qar_slice -rd in_def=$(1)/final.def \
	  -rd in_files="$(SLICE_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(1)/logs/gds.log; rm -f $@; exit 1; }
	@! grep -in "warn\|error" $(1)/logs/gds.log \
	  | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match\|Joining path" \
	  || { rm -f $@; exit 1; }
endef

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/klayout.lyt
	$(call slice_stream,$(SLICE_BUILD))

slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-final: $(SLICE_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. slice-views writes the
# provisional views from placement, slice-views-route those from the routed
# database, into the same folder.
# $(2), where given, is another folder with the stage's database, SDC and
# parasitics (the ECO's)
define slice_views
	@mkdir -p $(or $(2),$(SLICE_BUILD))/logs
	@rm -f $@
	@for corner in SS TT FF; do \
	  echo "openroad flow/slice/views.tcl ($(1), $$corner) > $(or $(2),$(SLICE_BUILD))/logs/views_$(1)_$$corner.log"; \
	  $(SLICE_ENV) SLICE_BUILD=$(abspath $(or $(2),$(SLICE_BUILD))) VIEW_STAGE=$(1) VIEW_CORNER=$$corner \
	    openroad -no_init -no_splash -exit flow/slice/views.tcl \
	    > $(or $(2),$(SLICE_BUILD))/logs/views_$(1)_$$corner.log 2>&1 \
	    || { tail -n 40 $(or $(2),$(SLICE_BUILD))/logs/views_$(1)_$$corner.log; exit 1; }; \
	done
endef

$(SLICE_BUILD)/hash/views: $(SLICE_BUILD)/place.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_SDC) $(SLICE_COMMON) flow/slice/views.tcl

# Views from a routing newer than the placement are kept, so that a later
# make of the top does not put the provisional views back.
$(SLICE_BUILD)/views/READY: $(SLICE_BUILD)/hash/views
	@if [ -f $(SLICE_BUILD)/views/ROUTED ] && [ $(SLICE_BUILD)/views/ROUTED -nt $(SLICE_BUILD)/place.odb ]; then \
	  echo "views from route.odb kept"; cp $(SLICE_BUILD)/views/ROUTED $@; \
	else \
	  $(MAKE) --no-print-directory slice-views-place; \
	fi

slice-views-place: FORCE
	@rm -f $(SLICE_BUILD)/views/READY
	$(call slice_views,place)
	@echo "provisional views from place.odb" > $(SLICE_BUILD)/views/READY

$(SLICE_BUILD)/hash/views_route: $(SLICE_BUILD)/eco.odb FORCE
	@flow/update_hash.sh $@ $< $(SLICE_SDC) $(SLICE_COMMON) flow/slice/views.tcl

$(SLICE_BUILD)/views/ROUTED: $(SLICE_BUILD)/hash/views_route
	$(call slice_views,eco)
	@echo "views from eco.odb" > $(SLICE_BUILD)/views/READY
	@echo "views from eco.odb" > $@

slice-views: $(SLICE_BUILD)/views/READY
slice-views-route: $(SLICE_BUILD)/views/ROUTED

# ----------------------------------------------------------------------------
# Layout picture of the placed slice
# ----------------------------------------------------------------------------

SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
               asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeregfile_128x64.lef)

$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.odb flow/common/layout_picture.py
	klayout -b -r flow/common/layout_picture.py -rd def=$(SLICE_BUILD)/place.def \
	  -rd lefs="$(SLICE_LEFS)" -rd picture=$@ -rd width=800 \
	  > $(SLICE_BUILD)/logs/picture.log 2>&1

slice-picture: $(SLICE_BUILD)/place.png

# Routed layout picture, signal wires by layer
$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb flow/common/layout_picture.py
	klayout -b -r flow/common/layout_picture.py -rd def=$(SLICE_BUILD)/final.def \
	  -rd lefs="$(SLICE_LEFS)" -rd picture=$@ -rd width=1000 -rd routed=1 \
	  > $(SLICE_BUILD)/logs/final_picture.log 2>&1

.PHONY: slice-final-picture
slice-final-picture: $(SLICE_BUILD)/final.png

# Placed netlist with its scan chains, for the scan shift check in CI
$(SLICE_BUILD)/place.v: $(SLICE_BUILD)/place.odb
	echo 'read_db $<; write_verilog $@' | openroad -no_init -exit > $(SLICE_BUILD)/logs/place_verilog.log 2>&1 \
	  || { tail -n 20 $(SLICE_BUILD)/logs/place_verilog.log; rm -f $@; exit 1; }
