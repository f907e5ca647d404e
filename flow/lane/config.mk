# lucca_lane on ASAP7

LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(LANE_DIR)/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = lucca_lane
export DESIGN_NICKNAME = lucca_lane
export NUM_CORES = 6
export OR_SEED = 1

# Synthesis
LANE_RTL ?= $(PROJECT_ROOT)/rtl/lucca_pkg.sv $(PROJECT_ROOT)/rtl/lucca_lane.sv
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lucca_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938
export SYNTH_HIERARCHICAL = 0

# Floorplan
# A strip with its parser side on the die edge; the sizes are derived in the floorplan document.
export DIE_AREA ?= 0 0 114.048 42.12
export CORE_AREA ?= 1.08 1.08 112.968 41.04
export FOOTPRINT_TCL = $(LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/floorplan.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/global_place.tcl

# Clock tree and repair
export LANE_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LANE_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
