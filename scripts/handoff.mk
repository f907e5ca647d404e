# Hand-off views for chip integration
# They are taken from the final databases and the levels' sign-off runs, which are never rebuilt here. An input that
# is missing, or that is not what sign-off read, stops the target before anything is written.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LANE_BUILD ?= $(BUILD)/lane
HANDOFF_LANE_VIEWS ?= $(HANDOFF_LANE_BUILD)/views
HANDOFF_CMS_BUILD ?= $(BUILD)/cms
HANDOFF_CMS_CONFIG ?= signoff/lucca_cms.toml
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TIMING ?= $(BUILD)/timing
HANDOFF_CROSS_RATIO ?= doc/cross_ratio.rst

# The GDS check needs klayout's Python module, which the EDA Python carries
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff

handoff:
	@$(HANDOFF_PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --lane-build $(HANDOFF_LANE_BUILD) \
	  --lane-views $(HANDOFF_LANE_VIEWS) --cms-build $(HANDOFF_CMS_BUILD) --cms-config $(HANDOFF_CMS_CONFIG) --signoff $(HANDOFF_SIGNOFF) \
	  --timing $(HANDOFF_TIMING) --cross-ratio $(HANDOFF_CROSS_RATIO) --lane-count $(FLAT_LANE_COUNT)
