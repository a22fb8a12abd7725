# ============================================================================
# feed_points.mk
# IR feed point fragments generated from the top's grid
# ============================================================================

FEED_OUT        := $(BUILD)/feed_points
FEED_TOP_DB     ?= $(BUILD)/qar_top/pdn.odb
FEED_SLICE_DB   ?= $(BUILD)/qar_slice/pdn.odb
FEED_SLICE_TOML ?= signoff/qar_slice_power.toml
FEED_TOP_TOML   ?= signoff/qar_top_power.toml
FEED_TIMEOUT    ?= 1200

.PHONY: feed-points

feed-points: $(FEED_SLICE_TOML) $(FEED_TOP_TOML)

$(FEED_OUT)/hash/feed-points: FORCE | $(FEED_TOP_DB) $(FEED_SLICE_DB)
	@flow/update_hash.sh $@ $(FEED_TOP_DB) $(FEED_SLICE_DB) flow/top/feed_points.tcl

# Both fragments come from one run. The script writes them only after every
# check has passed, so a failed run leaves the committed ones as they were.
$(FEED_SLICE_TOML) $(FEED_TOP_TOML) &: $(FEED_OUT)/hash/feed-points
	@mkdir -p $(FEED_OUT)
	set -o pipefail; FEED_TOP_DB=$(FEED_TOP_DB) FEED_SLICE_DB=$(FEED_SLICE_DB) \
	  FEED_SLICE_TOML=$(FEED_SLICE_TOML) FEED_TOP_TOML=$(FEED_TOP_TOML) THREADS=$(THREADS) \
	  timeout $(FEED_TIMEOUT) openroad -no_init -exit flow/top/feed_points.tcl \
	  2>&1 | tee $(FEED_OUT)/feed_points.log
