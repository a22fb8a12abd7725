# ============================================================================
# handoff.mk
# Hand-off views of both levels, for the frozen design and for the ECO
# ============================================================================
# make handoff writes build/handoff/frozen and build/handoff/eco, each with a
# folder for the slice and one for the top: GDS, abstract LEF, Liberty at SS,
# TT and FF, the final netlist, the extracted parasitics and the SDC of each
# mode, with a manifest of their checksums.

HANDOFF         := $(BUILD)/handoff
TOP_VIEWS       := $(BUILD)/qar_top_views
HANDOFF_SCRIPTS := flow/top/views.tcl flow/common/read_asap7.tcl

# $(1) variant, $(2) the slice's views folder
define top_views_rule
$(TOP_VIEWS)/$(1)/hash: $(TOP_OUT)/final.odb $(2)/ROUTED FORCE
	@flow/update_hash.sh $$@ $(TOP_OUT)/final.odb $(TOP_OUT)/patch.spef $(TOP_SDC) \
	  $(2)/qar_slice_ss.lib $(2)/qar_slice_tt.lib $(2)/qar_slice_ff.lib $(HANDOFF_SCRIPTS)

$(TOP_VIEWS)/$(1)/READY: $(TOP_VIEWS)/$(1)/hash
	@mkdir -p $(TOP_VIEWS)/$(1)/logs
	@rm -f $$@
	@for corner in SS TT FF; do \
	  echo "openroad flow/top/views.tcl ($(1), $$$$corner) > $(TOP_VIEWS)/$(1)/logs/views_$$$$corner.log"; \
	  TOP_OUT=$(abspath $(TOP_OUT)) TOP_SDC=$(abspath $(TOP_SDC)) VIEW_OUT=$(abspath $(TOP_VIEWS)/$(1)) \
	    VIEW_CORNER=$$$$corner VIEW_SLICE_DIR=$(abspath $(2)) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit flow/top/views.tcl > $(TOP_VIEWS)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_VIEWS)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	@echo "top views of the $(1) design" > $$@
endef

$(eval $(call top_views_rule,frozen,$(BUILD)/qar_slice/views))
$(eval $(call top_views_rule,eco,$(BUILD)/qar_slice_eco/views))

# $(1) variant, $(2) slice folder, $(3) top GDS
define handoff_rule
$(HANDOFF)/$(1)/MANIFEST: $(2)/views/ROUTED $(2)/final.gds $(TOP_VIEWS)/$(1)/READY $(3) scripts/handoff.sh
	bash scripts/handoff.sh $(HANDOFF)/$(1) $(2) $(TOP_OUT) $(TOP_VIEWS)/$(1) $(3)
endef

$(eval $(call handoff_rule,frozen,$(BUILD)/qar_slice,$(TOP_OUT)/final.gds))
$(eval $(call handoff_rule,eco,$(BUILD)/qar_slice_eco,$(BUILD)/qar_top_eco/final.gds))

.PHONY: handoff handoff-frozen handoff-eco
handoff-frozen: $(HANDOFF)/frozen/MANIFEST
handoff-eco: $(HANDOFF)/eco/MANIFEST
handoff: handoff-frozen handoff-eco

# Routed layout picture of the ECO slice, signal wires by layer
$(BUILD)/qar_slice_eco/final.png: $(BUILD)/qar_slice_eco/final.odb flow/common/layout_picture.py
	klayout -b -r flow/common/layout_picture.py -rd def=$(BUILD)/qar_slice_eco/final.def \
	  -rd lefs="$(SLICE_LEFS)" -rd picture=$@ -rd width=1000 -rd routed=1 \
	  > $(BUILD)/qar_slice_eco/logs/picture.log 2>&1

.PHONY: eco-picture
eco-picture: $(BUILD)/qar_slice_eco/final.png
