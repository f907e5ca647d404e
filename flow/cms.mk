# Top level lucca_cms through ORFS: synthesis, floorplan and placement.
# Each stage keeps its database under build/cms and runs again only when the content of its
# inputs changes, whatever their time stamps say.

include flow/common/stages.mk

FLOW_HOME ?= /opt/orfs/flow
CMS_BUILD := $(BUILD)/cms
CMS_WORK := $(CMS_BUILD)/orfs
CMS_RESULTS := $(CMS_WORK)/results/asap7/lucca_cms/base
CMS_PROVISIONAL := $(CMS_BUILD)/provisional
CMS_LANE_VIEWS := $(BUILD)/lane/views

.PHONY: cms-synth cms-floorplan cms-place cms-image cms-cts cms-hold cms-grt cms-routed cms-eco cms-swap cms-patch cms-final

# Lane views
# A copy of the lane's own abstract and timing views once the lane flow has written them, taken
# when their content changes, so that every stage of a run reads the same views. Until then an
# abstract of the planned outline with no timing. Only the port list of the lane's RTL is read.
CMS_LANE_PORTS := $(CMS_PROVISIONAL)/lucca_lane_ports.sv
CMS_LANE_SOURCE := $(wildcard $(addprefix $(CMS_LANE_VIEWS)/,lucca_lane.lef lucca_lane_slow.lib lucca_lane_fast.lib))
ifneq ($(words $(CMS_LANE_SOURCE)),3)
CMS_LANE_LEF := $(CMS_PROVISIONAL)/lucca_lane.lef
CMS_LANE_LIBS :=
else
CMS_LANE_LEF := $(CMS_BUILD)/lane_views/lucca_lane.lef
CMS_LANE_LIBS := $(CMS_BUILD)/lane_views/lucca_lane_slow.lib $(CMS_BUILD)/lane_views/lucca_lane_fast.lib

$(CMS_BUILD)/lane_views.hash: rehash
	@$(call content_hash,$(CMS_LANE_SOURCE))

$(CMS_LANE_LEF) $(CMS_LANE_LIBS) &: $(CMS_BUILD)/lane_views.hash
	mkdir -p $(CMS_BUILD)/lane_views
	cp $(CMS_LANE_SOURCE) $(CMS_BUILD)/lane_views/
endif

# top_orfs: $(call top_orfs,WORK_HOME,TARGETS) runs ORFS targets for the top with the lane's views; cms_orfs in the
# top's own work folder
top_orfs = $(call orfs,flow/cms/config.mk,$(1),CMS_LANE_PORTS=$(abspath $(CMS_LANE_PORTS)) \
  CMS_LANE_LEF=$(abspath $(CMS_LANE_LEF)) \
  $(if $(CMS_LANE_LIBS),CMS_LANE_SLOW_LIB=$(abspath $(word 1,$(CMS_LANE_LIBS))) CMS_LANE_FAST_LIB=$(abspath $(word 2,$(CMS_LANE_LIBS))) \
  CMS_LANE_GDS=$(abspath $(BUILD)/lane/final.gds)) $(2))
cms_orfs = $(call top_orfs,$(CMS_WORK),$(1))

CMS_RTL := $(filter-out rtl/lucca_lane.sv,$(sort $(wildcard rtl/*.sv)))
CMS_SDC := constraints/lucca_cms.func.sdc constraints/lucca_cms.scan.sdc
CMS_CONFIG := flow/cms/config.mk flow/cms/array_flops.tcl flow/common/asap7.mk flow/common/stages.mk
CMS_VIEWS := $(CMS_LANE_LEF) $(CMS_LANE_LIBS)

# Provisional lane abstract and the lane's port list
$(CMS_PROVISIONAL)/lucca_lane.lef $(CMS_LANE_PORTS) &: flow/cms/provisional_lane.tcl rtl/lucca_lane.sv rtl/lucca_pkg.sv
	mkdir -p $(CMS_PROVISIONAL)
	LANE_LEF=$(CMS_PROVISIONAL)/lucca_lane.lef yosys -q -c flow/cms/provisional_lane.tcl

# Synthesis
$(CMS_BUILD)/synth.hash: rehash | $(CMS_LANE_PORTS) $(CMS_VIEWS)
	@$(call content_hash,$(CMS_RTL) $(CMS_LANE_PORTS) $(CMS_SDC) $(CMS_VIEWS) $(CMS_CONFIG))

$(CMS_BUILD)/synth.v: $(CMS_BUILD)/synth.hash
	rm -f $(CMS_RESULTS)/1_* $(CMS_RESULTS)/clock_period.txt
	$(call cms_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(CMS_RESULTS)/1_synth.odb $(CMS_BUILD)/synth.odb
	cp $(CMS_RESULTS)/1_2_yosys.v $@

cms-synth: $(CMS_BUILD)/synth.v

# Floorplan: die, keep-out, lanes and SRAMs, pins, scan flops, taps and the supply grid
CMS_FLOORPLAN_INPUTS := flow/cms/die.tcl flow/cms/keepout.tcl flow/cms/macros.tcl flow/cms/pins.tcl \
  flow/cms/pdn.tcl flow/common/scan_swap.tcl

$(CMS_BUILD)/floorplan.hash: $(CMS_BUILD)/synth.v rehash
	@$(call content_hash,$(CMS_BUILD)/synth.v $(CMS_BUILD)/synth.hash $(CMS_FLOORPLAN_INPUTS))

$(CMS_BUILD)/floorplan.odb: $(CMS_BUILD)/floorplan.hash
	rm -f $(CMS_RESULTS)/2_* $(CMS_RESULTS)/3_*
	$(call cms_orfs,do-floorplan)
	cp $(CMS_RESULTS)/2_floorplan.odb $@

cms-floorplan: $(CMS_BUILD)/floorplan.odb

# Placement, with the top's chains stitched after global placement, and its timing and Vt mix
CMS_PLACE_INPUTS := flow/cms/global_place.tcl flow/cms/mode_nets.tcl flow/cms/scan.tcl flow/common/scan_stitch.tcl flow/cms/place_repair.tcl flow/cms/report.tcl \
  flow/common/vt_report.tcl

$(CMS_BUILD)/place.hash: $(CMS_BUILD)/floorplan.odb rehash
	@$(call content_hash,$(CMS_BUILD)/floorplan.hash $(CMS_PLACE_INPUTS))

$(CMS_BUILD)/placed.odb: $(CMS_BUILD)/place.hash
	rm -f $(CMS_RESULTS)/3_*
	$(call cms_orfs,do-place)
	$(call cms_orfs,run RUN_SCRIPT=$(abspath flow/cms/report.tcl) REPORT_DB=$(abspath $(CMS_RESULTS)/3_place.odb) \
	  RUN_LOG_NAME_STEM=3_report) > $(CMS_BUILD)/placed_timing.rpt
	$(call cms_orfs,run RUN_SCRIPT=$(abspath flow/common/vt_report.tcl) VT_REPORT_DB=$(abspath $(CMS_RESULTS)/3_place.odb) \
	  RUN_LOG_NAME_STEM=3_vt) > $(CMS_BUILD)/placed_vt.rpt
	cp $(CMS_RESULTS)/3_place.sdc $(CMS_BUILD)/placed.sdc
	cp $(CMS_RESULTS)/3_place.odb $@

cms-place: $(CMS_BUILD)/placed.odb

# Layout picture of the placed top
doc/images/cms_placed.png: $(CMS_BUILD)/placed.odb flow/cms/image.tcl flow/cms/image.py
	mkdir -p $(dir $@)
	$(call cms_orfs,run RUN_SCRIPT=$(abspath flow/cms/image.tcl) IMAGE_DB=$(abspath $<) \
	  IMAGE_DEF=$(abspath $(CMS_BUILD)/placed.def) RUN_LOG_NAME_STEM=3_image)
	klayout -zz -rd def=$(CMS_BUILD)/placed.def -rd image=$@ -r flow/cms/image.py

cms-image: doc/images/cms_placed.png

# Clock tree, with the SRAMs joined to the register tree and timing repaired against the tree
CMS_CTS_INPUTS := flow/cms/pre_cts.tcl flow/cms/cts.tcl flow/cms/clock_branches.tcl flow/common/clock_edits.tcl \
  flow/cms/keepout_bridges.tcl

$(CMS_BUILD)/cts.hash: $(CMS_BUILD)/place.hash rehash
	@$(call content_hash,$(CMS_BUILD)/place.hash $(CMS_CTS_INPUTS))

$(CMS_BUILD)/cts.odb: $(CMS_BUILD)/cts.hash $(CMS_BUILD)/placed.odb
	rm -f $(CMS_RESULTS)/4_* $(CMS_RESULTS)/5_* $(CMS_RESULTS)/6_*
	$(call cms_orfs,do-cts)
	cp $(CMS_RESULTS)/4_cts.odb $@

cms-cts: $(CMS_BUILD)/cts.odb

# Hold repair, one corner and one mode a session (flow/common/hold.tcl): func at FF twice, scan at FF, func at SS, then
# slew, capacitance and fanout repair at SS on what hold repair lengthened. The first func FF session stopped on its
# buffer bound at -62.4 ps, on shift paths between registers side by side on different branches of the core tree,
# and a second session on its database mended them (+39.7 ps, run cms-08). The last database replaces the clock-tree
# stage's result, which global routing reads.
# A tenth of the cell count in hold buffers left -49 ps and 2.6 ns of TNS at FF on the probe database of run cms-05
# (5,882 buffers, +0.8% of area), so a session may add a fifth.
CMS_HOLD_INPUTS := flow/common/hold.tcl
cms_hold = $(call cms_orfs,run RUN_SCRIPT=$(abspath flow/common/hold.tcl) HOLD_DB=$(abspath $(3)) HOLD_OUT=$(abspath $(4)) \
  HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_SDC=$(abspath constraints/lucca_cms.$(1).sdc) HOLD_REPAIR=$(or $(5),hold) \
  HOLD_BUFFER_PERCENT=20 RUN_LOG_NAME_STEM=4_$(or $(5),hold)_$(1)_$(2))

$(CMS_BUILD)/hold.hash: $(CMS_BUILD)/cts.hash rehash
	@$(call content_hash,$(CMS_BUILD)/cts.hash $(CMS_HOLD_INPUTS))

$(CMS_BUILD)/hold.odb: $(CMS_BUILD)/hold.hash $(CMS_BUILD)/cts.odb
	rm -f $(CMS_RESULTS)/5_* $(CMS_RESULTS)/6_*
	$(call cms_hold,func,FF,$(CMS_BUILD)/cts.odb,$(CMS_BUILD)/hold_func_ff.odb) > $(CMS_BUILD)/hold_func_ff.rpt
	$(call cms_hold,func,FF,$(CMS_BUILD)/hold_func_ff.odb,$(CMS_BUILD)/hold_func_ff2.odb) > $(CMS_BUILD)/hold_func_ff2.rpt
	$(call cms_hold,scan,FF,$(CMS_BUILD)/hold_func_ff2.odb,$(CMS_BUILD)/hold_scan_ff.odb) > $(CMS_BUILD)/hold_scan_ff.rpt
	$(call cms_hold,func,SS,$(CMS_BUILD)/hold_scan_ff.odb,$(CMS_BUILD)/hold_func_ss.odb) > $(CMS_BUILD)/hold_func_ss.rpt
	$(call cms_hold,func,SS,$(CMS_BUILD)/hold_func_ss.odb,$(CMS_BUILD)/design_func_ss.odb,design) > $(CMS_BUILD)/design_func_ss.rpt
	grep -h '^before:\|^after:' $(CMS_BUILD)/hold_func_ff.rpt $(CMS_BUILD)/hold_func_ff2.rpt $(CMS_BUILD)/hold_scan_ff.rpt \
	  $(CMS_BUILD)/hold_func_ss.rpt \
	  $(CMS_BUILD)/design_func_ss.rpt
	cp $(CMS_BUILD)/design_func_ss.odb $(CMS_RESULTS)/4_cts.odb
	cp $(CMS_BUILD)/design_func_ss.odb $@

cms-hold: $(CMS_BUILD)/hold.odb

# Global routing, where routing ideas are judged
# Timing is repaired after the tree and in the hold stage. At global routing the flow's repair, in its session of two
# corners, would chase hold misses that one corner does not show, so it is skipped, and sign-off judges the routed top.
CMS_GRT_INPUTS := flow/cms/global_route.tcl

$(CMS_BUILD)/grt.hash: $(CMS_BUILD)/hold.hash rehash
	@$(call content_hash,$(CMS_BUILD)/hold.hash $(CMS_GRT_INPUTS))

$(CMS_BUILD)/grt.odb: $(CMS_BUILD)/grt.hash $(CMS_BUILD)/hold.odb
	rm -f $(CMS_RESULTS)/5_* $(CMS_RESULTS)/6_*
	$(call cms_orfs,do-grt SKIP_INCREMENTAL_REPAIR=1)
	cp $(CMS_RESULTS)/5_1_grt.odb $@

cms-grt: $(CMS_BUILD)/grt.odb

# Detailed routing, fill cells and the flow's last database, in which a net that shares its name with an instance is
# renamed (flow/cms/names.tcl). Detailed routing took 85 minutes on the flow's five threads (run cms-08), and runs on
# twelve, as the ECO's routes do.
$(CMS_BUILD)/routed.hash: $(CMS_BUILD)/grt.hash rehash
	@$(call content_hash,$(CMS_BUILD)/grt.hash flow/cms/names.tcl)

$(CMS_BUILD)/routed.odb: $(CMS_BUILD)/routed.hash $(CMS_BUILD)/grt.odb
	rm -f $(CMS_RESULTS)/5_2_* $(CMS_RESULTS)/5_3_* $(CMS_RESULTS)/5_route* $(CMS_RESULTS)/6_*
	$(call cms_orfs,NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	$(call cms_orfs,run RUN_SCRIPT=$(abspath flow/cms/names.tcl) NAMES_DB=$(abspath $(CMS_RESULTS)/6_final.odb) \
	  NAMES_OUT=$(abspath $@) RUN_LOG_NAME_STEM=6_names)

cms-routed: $(CMS_BUILD)/routed.odb

# ECO on the routed database (flow/cms/eco.tcl), in rounds. Each round repairs hold in func and in scan at FF, then
# setup, slew and hold in func at SS, each session on the extracted wires of the last route (the later sessions read
# the first one's extraction, since a session leaves the nets it touched without wires), and routes the whole top
# again on twelve threads, each net inside its old global-route guides where they still cover its pins. Each round
# mends what the last route left (runs cms-09 and cms-11). A
# round whose three sessions find the last route clean before they change anything (no negative setup or hold slack,
# no slew or fanout violation) ends the stage with that route, and its sessions' edits are dropped. A round whose
# route is newer than both the stage's hash and the round before it is kept, so that a stopped stage goes on from
# its last whole round.
CMS_ECO_INPUTS := flow/cms/eco.tcl flow/cms/keepout_bridges.tcl
# Rounds may be set from the environment (CMS_ECO_ROUNDS="1 2"). Given on make's command line, a list with a space
# splits into words that the stage hashes take for flow settings, and every stage of the top is built again.
# One round by default: round 2's route in run cms-13 stalled at two violations for over two hours, and the swap stage
# after this one mends most of what a second round was for without moving a wire (run cms-14: setup -119.5 to -15.6 ps).
CMS_ECO_ROUNDS ?= 1
cms_eco = $(call cms_orfs,run RUN_SCRIPT=$(abspath flow/cms/eco.tcl) ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) \
  ECO_DB=$$(realpath -m $(4)) ECO_OUT=$$(realpath -m $(5)) ECO_SDC=$(abspath constraints/lucca_cms.$(2).sdc) \
  ECO_CLOCK_SLEW_PS=60 ECO_MAX_FANOUT=24 ECO_STRETCH_UM=60 ECO_SETUP_MARGIN_PS=20 ECO_HOLD_MARGIN_PS=25 ECO_THREADS=12 \
  ECO_SPEF=$(if $(7),$$(realpath -m $(7))) RUN_LOG_NAME_STEM=6_eco$(6)_$(1)_$(2)_$(3))
eco_clean = awk '/^before:/ { for (i = 2; i <= NF; i++) { if ($$i == "WNS" && $$(i + 1) + 0 < 0) dirty = 1; \
  if (($$i == "slew" || $$i == "fanout") && $$(i - 1) + 0 > 0) dirty = 1 } found++ } END { exit !(found == 3 && !dirty) }' $(1)

$(CMS_BUILD)/eco.hash: $(CMS_BUILD)/routed.hash rehash
	@$(call content_hash,$(CMS_BUILD)/routed.hash $(CMS_ECO_INPUTS))

$(CMS_BUILD)/eco.odb: $(CMS_BUILD)/eco.hash $(CMS_BUILD)/routed.odb
	set -e; input=$(CMS_BUILD)/routed.odb; \
	for round in $(CMS_ECO_ROUNDS); do \
	  stem=$(CMS_BUILD)/eco$$round; \
	  if [ $${stem}_route.odb -nt $(CMS_BUILD)/eco.hash ] && [ $${stem}_route.odb -nt $$input ]; then \
	    echo "round $$round: its route of this stage's inputs is kept"; input=$${stem}_route.odb; continue; \
	  fi; \
	  $(call cms_eco,repair,func,FF,$$input,$${stem}_func_ff.odb,$$round) > $${stem}_func_ff.rpt; \
	  $(call cms_eco,repair,scan,FF,$${stem}_func_ff.odb,$${stem}_scan_ff.odb,$$round,$${stem}_func_ff.in.spef) \
	    > $${stem}_scan_ff.rpt; \
	  $(call cms_eco,repair,func,SS,$${stem}_scan_ff.odb,$${stem}_func_ss.odb,$$round,$${stem}_func_ff.in.spef) \
	    > $${stem}_func_ss.rpt; \
	  grep -h '^before:\|^after:\|^clock leaf nets\|^keep-out nets\|^wires removed' $${stem}_*.rpt; \
	  if $(call eco_clean,$${stem}_func_ff.rpt $${stem}_scan_ff.rpt $${stem}_func_ss.rpt); then \
	    echo "round $$round: $$input is clean, and the round ends the stage"; \
	    break; \
	  fi; \
	  $(call cms_eco,route,func,SS,$${stem}_func_ss.odb,$${stem}_route.odb,$$round) > $${stem}_route.rpt; \
	  input=$${stem}_route.odb; \
	done; \
	cp $$input $@

cms-eco: $(CMS_BUILD)/eco.odb

# Threshold-voltage swaps on a routed database (flow/cms/vt_swap.tcl): its wires extracted once, setup and slew at SS
# in func to SLVT, hold at FF in func and then in scan (swaps on a path that misses taken back, and the data cells of a
# path that misses with no swap on it to RVT), then a last report at SS in func. No cell moves and no wire changes, so
# the extraction stays the routed database's own. The list of swaps is the stage's record. It runs on the ECO's
# database (swap), whose result the final database takes, and in cms-patch again on the patched one (reswap).
CMS_SWAP_INPUTS := flow/cms/vt_swap.tcl flow/cms/max_slew.tcl
# $(call top_swap,STEP,MODE,CORNER,INPUT,OUTPUT,STEM,WORK_HOME): one session, with the extraction and the list of
# swaps in STEM.spef and STEM.list
top_swap = $(call top_orfs,$(7),run RUN_SCRIPT=$(abspath flow/cms/vt_swap.tcl) SWAP_STEP=$(1) SWAP_MODE=$(2) \
  SWAP_CORNER=$(3) SWAP_DB=$(abspath $(4)) SWAP_OUT=$(abspath $(5)) SWAP_SPEF=$(abspath $(6).spef) \
  SWAP_SDC=$(abspath constraints/lucca_cms.$(2).sdc) SWAP_LIST=$(abspath $(6).list) \
  SWAP_SETUP_MARGIN_PS=15 SWAP_HOLD_MARGIN_PS=10 SWAP_SLEW_MARGIN_PS=10 RUN_LOG_NAME_STEM=6_$(notdir $(6))_$(1)_$(2)_$(3))
# $(call swap_stage,INPUT,STEM,WORK_HOME): the five sessions, with their databases and reports named after STEM
swap_stage = rm -f $(2).list $(2)_*.odb && \
  $(call top_swap,extract,func,SS,$(1),$(2)_extract.odb,$(2),$(3)) > $(2)_extract.rpt && \
  $(call top_swap,setup,func,SS,$(1),$(2)_func_ss.odb,$(2),$(3)) > $(2)_func_ss.rpt && \
  $(call top_swap,hold,func,FF,$(2)_func_ss.odb,$(2)_func_ff.odb,$(2),$(3)) > $(2)_func_ff.rpt && \
  $(call top_swap,hold,scan,FF,$(2)_func_ff.odb,$(2)_scan_ff.odb,$(2),$(3)) > $(2)_scan_ff.rpt && \
  $(call top_swap,report,func,SS,$(2)_scan_ff.odb,$(2)_report.odb,$(2),$(3)) > $(2)_report.rpt && \
  grep -h '^before:\|^after:\|^pass\|^swaps taken\|^cells\|miss ' $(2)_func_ss.rpt $(2)_func_ff.rpt \
    $(2)_scan_ff.rpt $(2)_report.rpt

$(CMS_BUILD)/swap.hash: $(CMS_BUILD)/eco.hash rehash
	@$(call content_hash,$(CMS_BUILD)/eco.hash $(CMS_SWAP_INPUTS))

$(CMS_BUILD)/swap.odb: $(CMS_BUILD)/swap.hash $(CMS_BUILD)/eco.odb
	$(call swap_stage,$(CMS_BUILD)/eco.odb,$(CMS_BUILD)/swap,$(CMS_WORK))
	cp $(CMS_BUILD)/swap_scan_ff.odb $@

cms-swap: $(CMS_BUILD)/swap.odb

# Patch (flow/cms/patch.tcl), in rounds: the setup and slew misses that the swaps leave, mended by resizing the
# launching registers and the buffers on the failing paths, by stronger drivers or buffers on the slow wires, a delay
# buffer at each clock pin that flow/cms/clock_delays.tcl names, and any hold miss at FF (see hold_clean), then the
# ECO stage's route session, which routes every wire again inside the kept global-route guides, and the swaps again on
# the new route (reswapN), whose database the next round, or else the final database, takes. A new route moves wires, so a pin under the margin can come out over the
# limit (run cms-15: round 1 mended two setup paths and five slew pins, and its route left one pin at 206.4 ps that
# had been under 195 ps). A round that finds nothing to mend ends the stage and skips its route. A round whose swapped
# database is newer than the stage's hash and than its input is kept, so that a stopped stage goes on from its last
# whole round. An incremental route of the changed nets alone was tried first in run cms-14 and stopped: its detailed
# route went over the whole die in each of its iterations (about 15 minutes each on twelve threads), stopped three
# times on DRT-1231 on scan nets that no edit touched, and stood at 755 violations after its third start's second
# iteration (design review F9). Rounds may be set from the environment, like the ECO's.
# $(call patch_clean,REPORT): the swap stage's last report at SS shows setup met and no slew pin. The patch's own
# margin picks pins a little under the limit too, and a round for those alone would move every wire again for nothing
# (run cms-15: round 2 left none over the limit, and round 3 found one at 195.7 ps).
patch_clean = awk '/^after:/ { found = 1; clean = ($$6 + 0 >= 0 && $$(NF - 2) + 0 == 0) } END { exit !(found && clean) }' $(1)
# $(call hold_clean,REPORTS): the swap stage's hold sessions at FF, in func and in scan, both end with hold met. A miss
# that they leave gets delay buffers at its endpoints from the ECO stage's repair sessions at FF, on the swapped
# database's extraction, ahead of the round's patch (run cms-19: its hold swaps left -16.0 ps on six of the request
# sample's data inputs, which no swap on their paths could mend).
hold_clean = awk '/^after:/ { found++; if ($$13 + 0 < 0) dirty = 1 } END { exit !(found == 2 && !dirty) }' $(1)
CMS_PATCH_INPUTS := flow/cms/patch.tcl flow/cms/patch_sizing.tcl flow/cms/clock_delays.tcl flow/cms/max_slew.tcl \
  $(CMS_ECO_INPUTS)
CMS_PATCH_ROUNDS ?= 1 2 3

$(CMS_BUILD)/patch.hash: $(CMS_BUILD)/swap.hash rehash
	@$(call content_hash,$(CMS_BUILD)/swap.hash $(CMS_PATCH_INPUTS))

$(CMS_BUILD)/reswap.hash: $(CMS_BUILD)/patch.hash rehash
	@$(call content_hash,$(CMS_BUILD)/patch.hash $(CMS_SWAP_INPUTS))

$(CMS_BUILD)/reswap.odb: $(CMS_BUILD)/reswap.hash $(CMS_BUILD)/swap.odb
	set -e; input=$(CMS_BUILD)/swap.odb; spef=$(CMS_BUILD)/swap.spef; report=$(CMS_BUILD)/swap_report.rpt; \
	holds="$(CMS_BUILD)/swap_func_ff.rpt $(CMS_BUILD)/swap_scan_ff.rpt"; \
	for round in $(CMS_PATCH_ROUNDS); do \
	  stem=$(CMS_BUILD)/patch$${round}; swapped=$(CMS_BUILD)/reswap$${round}.odb; \
	  if $(call patch_clean,$$report) && $(call hold_clean,$$holds); then \
	    echo "patch round $$round: the last swaps left no setup miss and no slew pin at SS and no hold miss at FF, and the stage ends"; \
	    break; \
	  fi; \
	  if [ $$swapped -nt $(CMS_BUILD)/reswap.hash ] && [ $$swapped -nt $$input ]; then \
	    echo "patch round $$round: its route and swaps of this stage's inputs are kept"; \
	    input=$$swapped; spef=$(CMS_BUILD)/reswap$${round}.spef; report=$(CMS_BUILD)/reswap$${round}_report.rpt; \
	    holds="$(CMS_BUILD)/reswap$${round}_func_ff.rpt $(CMS_BUILD)/reswap$${round}_scan_ff.rpt"; \
	    continue; \
	  fi; \
	  rm -f $${stem}_hold_*.odb $${stem}_place.odb $${stem}_route.odb $$swapped; \
	  patched=$$input; mended=0; \
	  if ! $(call hold_clean,$$holds); then \
	    $(call cms_eco,repair,func,FF,$$input,$${stem}_hold_func_ff.odb,patch$${round},$$spef) > $${stem}_hold_func_ff.rpt; \
	    $(call cms_eco,repair,scan,FF,$${stem}_hold_func_ff.odb,$${stem}_hold_scan_ff.odb,patch$${round},$$spef) \
	      > $${stem}_hold_scan_ff.rpt; \
	    echo "patch round $$round:"; grep -h '^before:\|^after:\|^hold mend buffers' $${stem}_hold_*.rpt; \
	    patched=$${stem}_hold_scan_ff.odb; mended=1; \
	  fi; \
	  $(call cms_orfs,run RUN_SCRIPT=$(abspath flow/cms/patch.tcl) PATCH_DB=$$(realpath $$patched) \
	    PATCH_OUT=$$(realpath -m $${stem}_place.odb) PATCH_SPEF=$$(realpath $$spef) \
	    PATCH_SDC=$(abspath constraints/lucca_cms.func.sdc) PATCH_SETUP_MARGIN_PS=20 PATCH_SLEW_MARGIN_PS=5 PATCH_THREADS=12 \
	    RUN_LOG_NAME_STEM=6_patch$${round}) > $$stem.rpt; \
	  echo "patch round $$round:"; grep -h '^before:\|^setup:\|^slew:\|^cells changed' $$stem.rpt; \
	  if grep -q '^cells changed: 0$$' $$stem.rpt && [ $$mended = 0 ]; then \
	    echo "patch round $$round: nothing to mend, and the stage ends"; break; \
	  fi; \
	  $(call cms_eco,route,func,SS,$${stem}_place.odb,$${stem}_route.odb,patch$${round}) > $${stem}_route.rpt; \
	  grep -h '^wires removed\|^guides kept' $${stem}_route.rpt; \
	  $(call swap_stage,$${stem}_route.odb,$(CMS_BUILD)/reswap$${round},$(CMS_WORK)) || exit 1; \
	  cp $(CMS_BUILD)/reswap$${round}_scan_ff.odb $$swapped; \
	  input=$$swapped; spef=$(CMS_BUILD)/reswap$${round}.spef; report=$(CMS_BUILD)/reswap$${round}_report.rpt; \
	  holds="$(CMS_BUILD)/reswap$${round}_func_ff.rpt $(CMS_BUILD)/reswap$${round}_scan_ff.rpt"; \
	done; \
	cp $$input $@

cms-patch: $(CMS_BUILD)/reswap.odb

# Final database, netlist, DEF and GDS with the lanes' GDS merged
$(CMS_BUILD)/final.hash: $(CMS_BUILD)/reswap.hash rehash
	@$(call content_hash,$(CMS_BUILD)/reswap.hash flow/cms/write_final.tcl)

# $(call final_stage,INPUT,FOLDER,WORK_HOME): INPUT written as FOLDER/final.odb, final.v and final.gds
define final_stage
rm -f $(3)/results/asap7/lucca_cms/base/6_1_* $(3)/results/asap7/lucca_cms/base/6_final.*
$(call top_orfs,$(3),run RUN_SCRIPT=$(abspath flow/cms/write_final.tcl) FINAL_DB=$(abspath $(1)) \
  FINAL_ODB=$(abspath $(3)/results/asap7/lucca_cms/base/6_final.odb) \
  FINAL_DEF=$(abspath $(3)/results/asap7/lucca_cms/base/6_final.def) FINAL_VERILOG=$(abspath $(2)/final.v) \
  RUN_LOG_NAME_STEM=6_write_final)
$(call top_orfs,$(3),do-gds)
cp $(3)/results/asap7/lucca_cms/base/6_final.gds $(2)/final.gds
cp $(3)/results/asap7/lucca_cms/base/6_final.odb $(2)/final.odb
endef

$(CMS_BUILD)/final.odb: $(CMS_BUILD)/final.hash $(CMS_BUILD)/reswap.odb
	$(call final_stage,$(CMS_BUILD)/reswap.odb,$(CMS_BUILD),$(CMS_WORK))

cms-final: $(CMS_BUILD)/final.odb

# Probe: a script of one's own in the top's flow environment, to read a database by hand (PROBE_SCRIPT, and the
# settings that the script names on the command line). It changes no stage.
.PHONY: cms-probe
cms-probe:
	$(call cms_orfs,run RUN_SCRIPT=$(abspath $(PROBE_SCRIPT)) RUN_LOG_NAME_STEM=probe_$(notdir $(basename $(PROBE_SCRIPT))))
