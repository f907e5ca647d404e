# Lane partition lucca_lane through ORFS: synthesis, floorplan, placement and the views for the top.
# Each stage keeps its database under build/lane and runs again only when the content of its inputs changes.

include flow/common/stages.mk

FLOW_HOME ?= /opt/orfs/flow
LANE_BUILD := $(BUILD)/lane
LANE_WORK := $(LANE_BUILD)/orfs
LANE_RESULTS := $(LANE_WORK)/results/asap7/lucca_lane/base
LANE_VIEWS := $(LANE_BUILD)/views

# The lane's sources are those of its design description
LANE_DESIGN := designs/lucca_lane.json
LANE_RTL := $(if $(wildcard $(LANE_DESIGN)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(LANE_DESIGN)'))['files']))"))
LANE_FUNC_SDC ?= constraints/lucca_lane.func.sdc
LANE_SCAN_SDC ?= constraints/lucca_lane.scan.sdc
LANE_SDC := $(LANE_FUNC_SDC) $(LANE_SCAN_SDC)
LANE_CONFIG := flow/lane/config.mk flow/common/asap7.mk flow/common/stages.mk

lane_orfs = $(call orfs,flow/lane/config.mk,$(LANE_WORK),LANE_RTL='$(abspath $(LANE_RTL))' SDC_FILE=$(abspath $(LANE_FUNC_SDC)) $(1))

.PHONY: lane lane-synth lane-floorplan lane-place lane-views lane-cts lane-hold lane-grt lane-final lane-image

lane: lane-views

# Synthesis
$(LANE_BUILD)/synth.hash: rehash
	@test -n "$(LANE_RTL)" || { echo "lane: no sources, $(LANE_DESIGN) is missing"; exit 1; }
	@$(call content_hash,$(LANE_DESIGN) $(LANE_RTL) $(LANE_SDC) $(LANE_CONFIG))

$(LANE_BUILD)/synth.odb: $(LANE_BUILD)/synth.hash
	rm -f $(LANE_RESULTS)/1_* $(LANE_RESULTS)/clock_period.txt
	$(call lane_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/synth.v
	cp $(LANE_RESULTS)/1_synth.odb $@

lane-synth: $(LANE_BUILD)/synth.odb

# Floorplan: outline, pins, scan flops, taps and the supply grid
LANE_FLOORPLAN_INPUTS := flow/lane/pins.tcl flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/common/scan_swap.tcl

$(LANE_BUILD)/floorplan.hash: $(LANE_BUILD)/synth.hash rehash
	@$(call content_hash,$(LANE_BUILD)/synth.hash $(LANE_FLOORPLAN_INPUTS))

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.hash $(LANE_BUILD)/synth.odb
	rm -f $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	$(call lane_orfs,do-floorplan)
	cp $(LANE_RESULTS)/2_floorplan.odb $@

lane-floorplan: $(LANE_BUILD)/floorplan.odb

# Placement, with the chains stitched after global placement
LANE_PLACE_INPUTS := flow/lane/global_place.tcl flow/common/scan_stitch.tcl flow/lane/report.tcl flow/common/vt_report.tcl

$(LANE_BUILD)/place.hash: $(LANE_BUILD)/floorplan.hash rehash
	@$(call content_hash,$(LANE_BUILD)/floorplan.hash $(LANE_PLACE_INPUTS))

$(LANE_BUILD)/placed.odb: $(LANE_BUILD)/place.hash $(LANE_BUILD)/floorplan.odb
	rm -f $(LANE_RESULTS)/3_*
	$(call lane_orfs,do-place)
	$(call lane_orfs,run RUN_SCRIPT=$(abspath flow/lane/report.tcl) REPORT_DB=$(abspath $(LANE_RESULTS)/3_place.odb) \
	  RUN_LOG_NAME_STEM=3_report) > $(LANE_BUILD)/placed_timing.rpt
	$(call lane_orfs,run RUN_SCRIPT=$(abspath flow/common/vt_report.tcl) VT_REPORT_DB=$(abspath $(LANE_RESULTS)/3_place.odb) \
	  RUN_LOG_NAME_STEM=3_vt) > $(LANE_BUILD)/placed_vt.rpt
	cp $(LANE_RESULTS)/3_place.sdc $(LANE_BUILD)/placed.sdc
	cp $(LANE_RESULTS)/3_place.odb $@

lane-place: $(LANE_BUILD)/placed.odb

# Views for the top from the routed lane, one session for each corner, with the inputs' setup and hold timed in the
# same session as tables over the input's slew, read back to check that the parser ports are timed against qclk
$(LANE_BUILD)/views.hash: $(LANE_BUILD)/final.hash rehash
	@$(call content_hash,$(LANE_BUILD)/final.hash flow/lane/views.tcl flow/lane/view_inputs.tcl flow/lane/view_constraints.py \
	  flow/lane/view_check.tcl)

$(LANE_VIEWS)/lucca_lane.lef: $(LANE_BUILD)/views.hash $(LANE_BUILD)/final.odb
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  $(call lane_orfs,run RUN_SCRIPT=$(abspath flow/lane/views.tcl) VIEW_CORNER=$$corner \
	    VIEW_DB=$(abspath $(LANE_BUILD)/final.odb) VIEW_SPEF=$(abspath $(LANE_BUILD)/final.spef) \
	    VIEW_DIR=$(abspath $(LANE_VIEWS)) RUN_LOG_NAME_STEM=views_$$corner) \
	    > $(LANE_VIEWS)/views_$$corner.log || { rm -f $@; exit 1; }; \
	  python3 flow/lane/view_constraints.py $(LANE_VIEWS)/lucca_lane_$$corner.model.lib \
	    $(LANE_VIEWS)/lucca_lane_$$corner.inputs.tsv $(LANE_VIEWS)/lucca_lane_$$corner.lib port_rst_n || { rm -f $@; exit 1; }; \
	done
	tclsh flow/lane/view_check.tcl $(LANE_VIEWS)/lucca_lane_slow.lib $(LANE_VIEWS)/lucca_lane_typical.lib \
	  $(LANE_VIEWS)/lucca_lane_fast.lib | tee $(LANE_VIEWS)/view_check.txt; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

lane-views: $(LANE_VIEWS)/lucca_lane.lef

# Clock tree, with setup repaired after it against the tree's own arrivals
LANE_CTS_INPUTS := flow/lane/pre_cts.tcl flow/lane/scan_enable.tcl flow/lane/cts.tcl flow/common/clock_edits.tcl

$(LANE_BUILD)/cts.hash: $(LANE_BUILD)/place.hash rehash
	@$(call content_hash,$(LANE_BUILD)/place.hash $(LANE_CTS_INPUTS))

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.hash $(LANE_BUILD)/placed.odb
	rm -f $(LANE_RESULTS)/4_* $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(call lane_orfs,do-cts)
	cp $(LANE_RESULTS)/4_cts.odb $@

lane-cts: $(LANE_BUILD)/cts.odb

# Hold repair, one mode and one corner a session as sign-off times them: func and scan at FF, then at SS. The last
# database replaces the clock-tree stage's result, which global routing reads.
# The func FF session stopped at a bound of 20% new buffers with -18 ps left (run lane-07), so a session may add 40%.
LANE_HOLD_INPUTS := flow/common/hold.tcl
lane_hold = $(call lane_orfs,run RUN_SCRIPT=$(abspath flow/common/hold.tcl) HOLD_DB=$(abspath $(3)) HOLD_OUT=$(abspath $(4)) \
  HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_SDC=$(abspath $(if $(filter scan,$(1)),$(LANE_SCAN_SDC),$(LANE_FUNC_SDC))) \
  HOLD_REPAIR=hold HOLD_BUFFER_PERCENT=40 RUN_LOG_NAME_STEM=4_hold_$(1)_$(2))

$(LANE_BUILD)/hold.hash: $(LANE_BUILD)/cts.hash rehash
	@$(call content_hash,$(LANE_BUILD)/cts.hash $(LANE_HOLD_INPUTS))

$(LANE_BUILD)/hold.odb: $(LANE_BUILD)/hold.hash $(LANE_BUILD)/cts.odb
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(call lane_hold,func,FF,$(LANE_BUILD)/cts.odb,$(LANE_BUILD)/hold_func_ff.odb) > $(LANE_BUILD)/hold_func_ff.rpt
	$(call lane_hold,scan,FF,$(LANE_BUILD)/hold_func_ff.odb,$(LANE_BUILD)/hold_scan_ff.odb) > $(LANE_BUILD)/hold_scan_ff.rpt
	$(call lane_hold,func,SS,$(LANE_BUILD)/hold_scan_ff.odb,$(LANE_BUILD)/hold_func_ss.odb) > $(LANE_BUILD)/hold_func_ss.rpt
	$(call lane_hold,scan,SS,$(LANE_BUILD)/hold_func_ss.odb,$(LANE_BUILD)/hold_scan_ss.odb) > $(LANE_BUILD)/hold_scan_ss.rpt
	grep -h '^before:\|^after:' $(LANE_BUILD)/hold_func_ff.rpt $(LANE_BUILD)/hold_scan_ff.rpt $(LANE_BUILD)/hold_func_ss.rpt \
	  $(LANE_BUILD)/hold_scan_ss.rpt
	cp $(LANE_BUILD)/hold_scan_ss.odb $(LANE_RESULTS)/4_cts.odb
	cp $(LANE_BUILD)/hold_scan_ss.odb $@

lane-hold: $(LANE_BUILD)/hold.odb

# Global routing, where routing ideas are judged: overflow and timing before detailed routing
LANE_GRT_INPUTS := flow/lane/global_route.tcl

$(LANE_BUILD)/grt.hash: $(LANE_BUILD)/hold.hash rehash
	@$(call content_hash,$(LANE_BUILD)/hold.hash $(LANE_GRT_INPUTS))

$(LANE_BUILD)/grt.odb: $(LANE_BUILD)/grt.hash $(LANE_BUILD)/hold.odb
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(call lane_orfs,do-grt)
	cp $(LANE_RESULTS)/5_1_grt.odb $@

lane-grt: $(LANE_BUILD)/grt.odb

# Detailed routing, fill cells, final database, netlist and GDS
$(LANE_BUILD)/final.hash: $(LANE_BUILD)/grt.hash rehash
	@$(call content_hash,$(LANE_BUILD)/grt.hash)

$(LANE_BUILD)/final.odb: $(LANE_BUILD)/final.hash $(LANE_BUILD)/grt.odb
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route* $(LANE_RESULTS)/6_*
	$(call lane_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/final.v
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds
	cp $(LANE_RESULTS)/6_final.spef $(LANE_BUILD)/final.spef
	cp $(LANE_RESULTS)/6_final.odb $@

lane-final: $(LANE_BUILD)/final.odb

# Layout picture of the routed lane: the flow's own routing picture from its final report, scaled down
doc/images/lane_routed.png: $(LANE_BUILD)/final.odb
	convert $(LANE_WORK)/reports/asap7/lucca_lane/base/final_routing.webp.png -resize 1200x -colors 64 $@

lane-image: doc/images/lane_routed.png

# flow/lane/view_constraints.py on the cases of tests/cases/view_constraints: the whole table passes, and a table
# with one slew of one arc left out, or a view whose kept pin is not named, must be refused before anything is written
VIEW_CASES := tests/cases/view_constraints

view-constraints-cases:
	@mkdir -p $(BUILD)/ci
	python3 flow/lane/view_constraints.py $(VIEW_CASES)/model.lib $(VIEW_CASES)/inputs.tsv $(BUILD)/ci/view_good.lib rst_n
	grep -q 'rise_constraint(view_input_slew)' $(BUILD)/ci/view_good.lib
	rm -f $(BUILD)/ci/view_bad.lib
	! python3 flow/lane/view_constraints.py $(VIEW_CASES)/model.lib $(VIEW_CASES)/inputs_missing_row.tsv \
	  $(BUILD)/ci/view_bad.lib rst_n
	! python3 flow/lane/view_constraints.py $(VIEW_CASES)/model.lib $(VIEW_CASES)/inputs.tsv $(BUILD)/ci/view_bad.lib
	test ! -e $(BUILD)/ci/view_bad.lib
	@echo "RESULT PASS view constraints: the whole table is taken, and both bad inputs are refused"

.PHONY: view-constraints-cases
