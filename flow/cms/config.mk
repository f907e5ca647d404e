# lucca_cms top level on ASAP7, run by flow/cms.mk

CMS_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(CMS_FLOW)/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = lucca_cms
export DESIGN_NICKNAME = lucca_cms

# Sources
# The lane is a black box here that comes in through its own views, so only the port list of
# its RTL is read (CMS_LANE_PORTS, cut from rtl/lucca_lane.sv by provisional_lane.tcl).
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/lucca_pkg.sv \
  $(filter-out %/lucca_pkg.sv %/lucca_lane.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) $(CMS_LANE_PORTS)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lucca_cms.func.sdc

# Lane and SRAM views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(CMS_LANE_LEF)
# The routed lane's GDS is merged into the top's; the SRAM has no layout of its own (GDS_ALLOW_EMPTY)
export ADDITIONAL_GDS = $(CMS_LANE_GDS)
ifeq ($(CMS_LANE_SLOW_LIB),)
export SYNTH_BLACKBOXES = lucca_lane
export ADDITIONAL_LIBS = $(SRAM_LIB)
# Timing-driven placement aborts in its rebuffering (RequiredCmp::requiredsSave) on nets into a
# lane that has no Liberty yet, so it waits for the lane's views.
export GPL_TIMING_DRIVEN = 0
else
export ADDITIONAL_LIBS = $(SRAM_LIB) $(CMS_LANE_SLOW_LIB)
endif

# Corners
# Both corners carry the SRAM's single typical view.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(CMS_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(or $(CMS_LANE_FAST_LIB),$(CMS_LANE_SLOW_LIB))

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 938
export SYNTH_CANONICALIZE_TCL = $(CMS_FLOW)/array_flops.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(CMS_FLOW)/die.tcl
export FOOTPRINT_TCL = $(CMS_FLOW)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(CMS_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CMS_FLOW)/pins.tcl
export PDN_TCL = $(CMS_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Each lane stands this many rows off its core edge, and the parser port buffers stand in that band
export CMS_PORT_BAND_ROWS = 16

# Placement
export PLACE_DENSITY = 0.60
# The top is mostly empty and its congestion estimate is dominated by the lanes, which block
# M1 to M6, so the routability loop only costs time.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CMS_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CMS_FLOW)/place_repair.tcl
# The top's flops take their clock through the root mux, which the stitch does not trace, so
# any flop may end a chain (a synchronizer's first stage aside).
export SCAN_PORT_CLOCK =

# Run
export NUM_CORES = 5
export OR_SEED = 7

# Clock tree and repair
export CMS_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(CMS_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CMS_FLOW)/cts.tcl
# The lane's registers see its core clock pin 238 ps late at SS on average (routed lane of run lane-07, 222 to 250 ps)
export LANE_CORE_INSERTION_PS = 238
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The hold stage leaves 15 ps at FF, and the ECO mends hold on the routed wires. Each ps padded at FF costs about two
# at SS, and with 40 ps and the scan sessions timing capture paths too, setup at SS fell to -362 ps on a half-to-core
# path of 23 hold buffers (run cms-10).
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# Setup repair after the tree and at global routing takes the worst 5% of the failing endpoints. The rest miss
# by the cross-ratio balance of the trees (up to about 450 ps on the QDR outputs at the first pass), which
# repair cannot mend, and 700 endpoints took repair over an hour a stage.
export TNS_END_PERCENT = 5

# Routing
export POST_GLOBAL_ROUTE_TCL = $(CMS_FLOW)/global_route.tcl
export SKIP_REPORT_METRICS = 1
