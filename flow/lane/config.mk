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
# Flat, so that the scan scripts and the SDC see one netlist, as sign-off does
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The length is the plan's 114 um. The placed lane (K = 4) takes 1,365 um2 of cells, which at 56% needs 2,438 um2
# of core, so the core is 111.888 um by 81 rows (21.87 um), with a margin of 1.08 um on every side.
export DIE_AREA ?= 0 0 114.048 24.03
export CORE_AREA ?= 1.08 1.08 112.968 22.95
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
# Hold inside a block reads a few ps worse when the top is timed flat, so repair leaves a margin
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export PRE_CTS_TCL = $(LANE_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Routing
# Setup is repaired in POST_GLOBAL_ROUTE_TCL. The flow's own repair there would also repair hold with both corners in
# one session.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LANE_DIR)/global_route.tcl
export SKIP_REPORT_METRICS = 1
