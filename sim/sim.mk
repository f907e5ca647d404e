# Netlist simulations in Icarus: scan shift, dividers and four-state, each ending in one RESULT line.
# The netlists default to the routed ones. For development, a netlist written from an earlier database can be named,
# for example LANE_NETLIST=build/sim/lane_placed.v, and CMS_NETLIST=rtl takes the top's RTL over the lane netlist.

BUILD ?= build
SIM_BUILD := $(BUILD)/sim
LANE_NETLIST ?= $(BUILD)/lane/final.v
CMS_NETLIST ?= $(BUILD)/cms/final.v
CMS_DESIGN ?= lucca_cms
SIM_TIMEOUT ?= 1200
SIMULATE := python3 sim/simulate.py --build $(SIM_BUILD) --timeout $(SIM_TIMEOUT) --cms-design $(CMS_DESIGN)
SIM_NETLISTS := $(filter $(SIM_BUILD)/%,$(LANE_NETLIST) $(CMS_NETLIST))

.PHONY: sim sim-bad sim-scan-lane sim-scan-cms sim-scan-bad sim-dividers sim-dividers-bad sim-four-state sim-four-state-netlist \
  sim-four-state-bad

sim: sim-scan-lane sim-scan-cms sim-dividers sim-four-state

sim-bad: sim-scan-bad sim-dividers-bad sim-four-state-bad

# Netlists of the placed and clock tree databases. The databases are read as they stand and are never
# prerequisites, so that a simulation can never start a stage of the flow.
.PHONY: sim-netlist-force

$(SIM_BUILD)/lane_%.v: sim-netlist-force
	mkdir -p $(SIM_BUILD)
	SIM_DB=$(BUILD)/lane/$*.odb SIM_NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 sim/write_netlist.tcl

$(SIM_BUILD)/cms_%.v: sim-netlist-force
	mkdir -p $(SIM_BUILD)
	SIM_DB=$(BUILD)/cms/$*.odb SIM_NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 sim/write_netlist.tcl

# Scan shift
sim-scan-lane: $(SIM_NETLISTS)
	$(SIMULATE) scan --target $@ --lane $(LANE_NETLIST)

sim-scan-cms: $(SIM_NETLISTS)
	$(SIMULATE) scan --target $@ --lane $(LANE_NETLIST) --cms $(CMS_NETLIST)

sim-scan-bad: $(SIM_NETLISTS)
	$(SIMULATE) scan --target $@ --lane $(LANE_NETLIST) \
	  --case tests/cases/scan_open_chain.sed '^chain 1: FAIL, scan_out\[1\] never repeats' \
	  --case tests/cases/scan_inverted_output.sed '^chain 0: FAIL, [0-9]+ flops but output (not )?inverted'

# Dividers
sim-dividers: $(SIM_NETLISTS)
	$(SIMULATE) dividers --target $@ --lane $(LANE_NETLIST) --cms $(CMS_NETLIST)

sim-dividers-bad: $(SIM_NETLISTS)
	$(SIMULATE) dividers --target $@ --lane $(LANE_NETLIST) --cms $(CMS_NETLIST) \
	  --top-edit tests/cases/divider_inverted_start.sed --lane-variant tests/cases/divider_inverted_start.sed \
	  --expect '^power-up sync: FAIL, lane3_pclk disagrees with lane0_pclk'

# Four-state
# The RTL of both levels, and the netlists named above as a target of their own. In both, the sync pulse sent
# during core reset is what makes the align window and the rotation known (see the interface's sync section).
sim-four-state:
	$(SIMULATE) four-state --target $@ --parts lane-rtl,cms-rtl

sim-four-state-netlist: $(SIM_NETLISTS)
	$(SIMULATE) four-state --target $@ --parts lane-netlist,cms-netlist --lane $(LANE_NETLIST) --cms $(CMS_NETLIST)

sim-four-state-bad:
	$(SIMULATE) four-state --target $@ --parts cms-rtl --rtl-edit tests/cases/four_state_lost_reset.sed \
	  --expect '^FAIL, s_axi_rvalid is unknown'
