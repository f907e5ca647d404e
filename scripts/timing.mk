# Clock report, flat timing across the hierarchy and the cross-ratio table.
# They read the flow's and sign-off's outputs and never rebuild them, so no flow file is a prerequisite here.

FLOW_HOME ?= /opt/orfs/flow
TIMING_BUILD := $(BUILD)/timing
TIMING_THREADS := 3
TIMING_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

# Liberty of each corner, every flavour that the flow maps to, and the SRAM's single view
TIMING_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/common/asap7.mk)
timing_libs = $(foreach vt,$(TIMING_VT),$(addprefix $(TIMING_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(TIMING_LIB_DIR)/fakeram7_2048x39.lib
TIMING_LIBS_slow := $(call timing_libs,SS)
TIMING_LIBS_fast := $(call timing_libs,FF)

# timing_log: $(call timing_log,LOG) shows a session's log without the tools' banners and library warnings
timing_log = grep -v -E '^(OpenROAD|OpenSTA|Features|This program|Components|License|This is free|under certain|\[WARNING ORD-0039\]|\[INFO ORD-0030\]|\[WARNING STA-1212\]|Warning 1212|\[WARNING STA-1652\]|Warning 1652|\[WARNING ORD-2056\]|  fakeram7_2048x39$$)' $(1) | grep -v '^ *$$'

.PHONY: clock-report-lane clock-report-cms clock-report-bad flat-timing flat-spef-bad cross-ratio-table \
  cross-ratio-table-bad

# Clock report
# The specification's targets: insertion 600 ps for the core clock and 710 ps for divided clocks, skew 100 ps in each
# domain and across every cross-ratio path. The database is that of CLOCK_STAGE at each level, with wires estimated
# from placement after the tree, from global routes after global routing, and the flow's SPEF on the final database.
# On the final stage the top's report is flat instead: both levels' sign-off netlists with every lane copy linked,
# and the joined SPEF of flat timing, so that each lane register is a sink of its domain. On the earlier stages the
# lanes have no SPEF yet and are read as blocks, and the top's verdict says that their registers are left out.
CLOCK_STAGE ?= cts
CLOCK_CORE_LIMIT := 600
CLOCK_DIVIDED_LIMIT := 710
CLOCK_SKEW_LIMIT := 100
CLOCK_LANE_DB ?= $(BUILD)/lane/$(CLOCK_STAGE).odb
CLOCK_CMS_DB ?= $(BUILD)/cms/$(CLOCK_STAGE).odb
clock_wires = $(if $(filter final,$(CLOCK_STAGE)),$(BUILD)/$(1)/final.spef,$(if $(filter grt,$(CLOCK_STAGE)),global_routing,placement))
CLOCK_LANE_WIRES ?= $(call clock_wires,lane)
CLOCK_CMS_WIRES ?= $(call clock_wires,cms)
CLOCK_CMS_FLAT := $(filter final,$(CLOCK_STAGE))
# A % stands for sign-off's name of the corner (SS, FF)
CLOCK_CMS_SPEF ?= $(TIMING_BUILD)/flat_top_%.spef
# The lane's timing views that the top was built with, if any; the provisional abstract has none, and the flat
# report links the lane's netlist in their place
CLOCK_CMS_LANE_LIBS ?= $(if $(CLOCK_CMS_FLAT),,$(if $(wildcard $(BUILD)/cms/lane_views/lucca_lane_slow.lib),$(BUILD)/cms/lane_views/lucca_lane_%.lib))

# clock_session: $(call clock_session,LEVEL,CORNER,LOG,MORE) runs one corner of one level's report; a % in MORE
# stands for sign-off's name of the corner, and a flat report runs in sta, the others on a database in openroad
clock_session = CLOCK_CORNER=$(2) CLOCK_LIBS="$(TIMING_LIBS_$(2)) $(if $(filter cms,$(1)),$(subst %,$(2),$(CLOCK_CMS_LANE_LIBS)))" \
  CLOCK_CORE_LIMIT=$(CLOCK_CORE_LIMIT) CLOCK_DIVIDED_LIMIT=$(CLOCK_DIVIDED_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_CORE=core_clk $(subst %,$(FLAT_KIT_CORNER_$(2)),$(4)) \
  $(if $(findstring CLOCK_NETLISTS=,$(4)),sta,openroad) -threads $(TIMING_THREADS) -no_init -exit scripts/clock_report.tcl > $(3) 2>&1

CLOCK_LANE := CLOCK_DB=$(CLOCK_LANE_DB) CLOCK_WIRES=$(CLOCK_LANE_WIRES) CLOCK_SDC=constraints/lucca_lane.func.sdc \
  CLOCK_DIVIDED=quarter_clk
CLOCK_CMS_BLOCK := CLOCK_DB=$(CLOCK_CMS_DB) CLOCK_WIRES=$(CLOCK_CMS_WIRES) CLOCK_SDC=constraints/lucca_cms.func.sdc \
  CLOCK_DIVIDED=half_clk CLOCK_BLOCKS=lucca_lane
CLOCK_CMS_FLAT_SETTINGS = CLOCK_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)" CLOCK_DESIGN=lucca_cms \
  CLOCK_BLOCKS=lucca_lane CLOCK_COPIES=$(FLAT_LANE_COUNT) CLOCK_WIRES=$(CLOCK_CMS_SPEF) \
  CLOCK_SDC=constraints/lucca_cms.func.sdc CLOCK_DIVIDED="half_clk $(addprefix quarter_clk,$(FLAT_LANE_INDICES))"
CLOCK_CMS = $(if $(CLOCK_CMS_FLAT),$(CLOCK_CMS_FLAT_SETTINGS),$(CLOCK_CMS_BLOCK))
CLOCK_CMS_SPEFS = $(foreach corner,SS FF,$(subst %,$(corner),$(CLOCK_CMS_SPEF)))

# clock_report: $(call clock_report,LEVEL,SETTINGS,SCOPE) runs both corners, shows each table and gives one verdict
define clock_report
	@mkdir -p $(TIMING_BUILD); verdict=PASS; \
	$(foreach corner,slow fast,$(call clock_session,$(1),$(corner),$(TIMING_BUILD)/clock_$(1)_$(corner).log,$(2)); \
	  status=$$?; $(call timing_log,$(TIMING_BUILD)/clock_$(1)_$(corner).log) | sed 's/^RESULT /corner $(corner): /'; \
	  test $$status -eq 0 && grep -q '^RESULT PASS' $(TIMING_BUILD)/clock_$(1)_$(corner).log || verdict=FAIL;) \
	echo "RESULT $$verdict: clock report of $(1) at SS and FF, $(3), logs $(TIMING_BUILD)/clock_$(1)_*.log"; \
	test $$verdict = PASS
endef

clock-report-lane:
	$(call clock_report,lane,$(CLOCK_LANE),stage $(CLOCK_STAGE))

CLOCK_CMS_SCOPE = stage $(CLOCK_STAGE), $(if $(CLOCK_CMS_FLAT),flat with every lane register,top registers only and no lane register)

clock-report-cms: $(if $(CLOCK_CMS_FLAT),$(CLOCK_CMS_SPEFS))
	$(call clock_report,cms,$(CLOCK_CMS),$(CLOCK_CMS_SCOPE))

# The lane with one core flop clocked late must fail on the core clock's skew, and so must the flat top with one
# lane flop clocked late, on the insertion and the skew of the core clock at that flop
# The top's case is flat by construction, so it reads no lane view: with the lane's Liberty read beside its netlist,
# the copies stay cells of the view and the case stops before its check (run cms-12, without CLOCK_STAGE=final).
clock-report-bad: CLOCK_CMS_LANE_LIBS :=
clock-report-bad: $(subst %,SS,$(CLOCK_CMS_SPEF))
	@mkdir -p $(TIMING_BUILD); verdict=PASS; \
	log=$(TIMING_BUILD)/clock_bad_late_leaf.log; \
	$(call clock_session,lane,slow,$$log,$(CLOCK_LANE) CLOCK_EXTRA=tests/cases/clock_late_leaf.tcl); \
	status=$$?; grep -E '^(test case|RESULT)' $$log | sed 's/^RESULT /case: /'; \
	if test $$status -ne 0 && grep -q '^RESULT FAIL: .*core_clk skew' $$log; then \
	  echo "rejected: clock_late_leaf, $$log"; else echo "not rejected: clock_late_leaf, $$log"; verdict=FAIL; fi; \
	log=$(TIMING_BUILD)/clock_bad_late_lane_leaf.log; \
	$(call clock_session,cms,slow,$$log,$(CLOCK_CMS_FLAT_SETTINGS) CLOCK_EXTRA=tests/cases/clock_late_lane_leaf.tcl); \
	status=$$?; grep -E '^(test case|RESULT)' $$log | sed 's/^RESULT /case: /'; \
	flop='u_lane3/u_ingress\.held_key\[0\]\$$_DFF_P_/CLK'; \
	if test $$status -ne 0 && grep -q "^RESULT FAIL: .*core_clk insertion [0-9.]* ps at $$flop" $$log && \
	  grep -q "^RESULT FAIL: .*core_clk skew [0-9.]* ps from [^;]* to $$flop" $$log; then \
	  echo "rejected: clock_late_lane_leaf, $$log"; else echo "not rejected: clock_late_lane_leaf, $$log"; verdict=FAIL; fi; \
	echo "RESULT $$verdict: the clock reports refuse a late leaf in the lane and in one lane copy of the flat top"; \
	test $$verdict = PASS

# Flat timing
# The top with each lane copy's netlist and SPEF, read from the levels' sign-off runs, one mode and corner a
# session. A % in a SPEF path stands for sign-off's name of the corner (SS, FF). FLAT_LEVEL=lane times the lane
# alone, by its own constraints.
FLAT_LEVEL ?= top
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_LANE_NETLIST ?= $(FLAT_SIGNOFF)/lucca_lane/layout/final.v
FLAT_LANE_SPEF ?= $(FLAT_SIGNOFF)/lucca_lane/parasitics/%.spef
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/lucca_cms/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/lucca_cms/parasitics/%.spef
FLAT_LANE_COUNT := 8
FLAT_CROSSINGS := core_to_half core_clk half_clk half_to_core half_clk core_clk \
  core_to_quarter core_clk quarter_clk* quarter_to_core quarter_clk* core_clk
flat_design = $(if $(filter lane,$(FLAT_LEVEL)),lucca_lane,lucca_cms)
FLAT_KIT_CORNER_slow := SS
FLAT_KIT_CORNER_fast := FF

FLAT_LANE_INDICES := $(shell seq 0 $$(($(FLAT_LANE_COUNT) - 1)))
FLAT_LANES := $(addprefix u_lane,$(FLAT_LANE_INDICES))

# Flat SPEF of the top
# The top's SPEF ends each net that crosses a lane's boundary at the lane's pin, and the lane's SPEF starts it at
# its port. scripts/merge_spef.py writes one SPEF of the whole top for each corner with the two sides of every such
# net joined, so that sta sees one network from each driver to all of its loads.
$(TIMING_BUILD)/flat_top_%.spef: $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) scripts/merge_spef.py
	@mkdir -p $(TIMING_BUILD)
	@scripts/merge_spef.py --top $(word 1,$^) --block $(word 2,$^) --out $@ $(FLAT_LANES)

FLAT_SPEFS := $(if $(filter top,$(FLAT_LEVEL)),$(foreach corner,slow fast,$(TIMING_BUILD)/flat_top_$(FLAT_KIT_CORNER_$(corner)).spef))

# flat_session: $(call flat_session,MODE,CORNER) times one mode at one corner
flat_session = FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(TIMING_LIBS_$(2))" \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(subst %,$(FLAT_KIT_CORNER_$(2)),$(FLAT_LANE_SPEF)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(FLAT_KIT_CORNER_$(2)),$(FLAT_TOP_SPEF)) FLAT_LANE_COUNT=$(FLAT_LANE_COUNT) \
  FLAT_SPEF=$(TIMING_BUILD)/flat_top_$(FLAT_KIT_CORNER_$(2)).spef \
  FLAT_SDC=constraints/$(flat_design).$(1).sdc FLAT_CROSSINGS="$(FLAT_CROSSINGS)" FLAT_COMMIT=$(TIMING_COMMIT) \
  FLAT_OUT=$(TIMING_BUILD)/flat_$(FLAT_LEVEL)_$(1)_$(2) \
  sta -threads $(TIMING_THREADS) -no_init -exit scripts/flat_timing.tcl > $(TIMING_BUILD)/flat_$(FLAT_LEVEL)_$(1)_$(2).log 2>&1

FLAT_SESSIONS := func_slow func_fast scan_slow scan_fast

flat-timing: $(FLAT_SPEFS)
	@mkdir -p $(TIMING_BUILD); rm -f $(TIMING_BUILD)/flat_$(FLAT_LEVEL)_*.json; verdict=PASS; \
	$(if $(filter lane,$(FLAT_LEVEL)),echo "flat timing of the lane alone by its own constraints and not across the hierarchy";) \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))); \
	  status=$$?; log=$(TIMING_BUILD)/flat_$(FLAT_LEVEL)_$(session).log; \
	  $(call timing_log,$$log) | grep -v -E '^(Warning|lane pin line)' | sed 's/^RESULT /$(session): /'; \
	  test $$status -eq 0 && grep -q '^RESULT PASS' $$log || verdict=FAIL;) \
	echo "RESULT $$verdict: flat timing of $(flat_design) in func and scan at SS and FF, JSON in $(TIMING_BUILD)"; \
	test $$verdict = PASS

# A damaged copy of the lane's or the top's SPEF at SS, each of which leaves one net on one side of the boundary,
# must stop the merge before it writes a flat SPEF
FLAT_BAD_LANE_SPEF := $(subst %,SS,$(FLAT_LANE_SPEF))
FLAT_BAD_TOP_SPEF := $(subst %,SS,$(FLAT_TOP_SPEF))

flat-spef-bad:
	@mkdir -p $(TIMING_BUILD); verdict=PASS; \
	for case in "flat_lane_port_lost:copy pins are on top nets and on no block net: u_lane0/key_data\[0\]" \
	  "flat_top_pin_lost:block ports are on block nets and on no top net: u_lane0/key_data\[0\]"; do \
	  name=$${case%%:*}; reason=$${case#*:}; lane=$(FLAT_BAD_LANE_SPEF); top=$(FLAT_BAD_TOP_SPEF); \
	  out=$(TIMING_BUILD)/flat_bad_$$name.spef; log=$(TIMING_BUILD)/flat_bad_$$name.log; rm -f $$out; \
	  case $$name in \
	    flat_lane_*) lane=$(TIMING_BUILD)/flat_bad_$$name.lane.spef; sed -f tests/cases/$$name.sed $(FLAT_BAD_LANE_SPEF) > $$lane;; \
	    *) top=$(TIMING_BUILD)/flat_bad_$$name.top.spef; sed -f tests/cases/$$name.sed $(FLAT_BAD_TOP_SPEF) > $$top;; \
	  esac; \
	  scripts/merge_spef.py --top $$top --block $$lane --out $$out $(FLAT_LANES) > $$log 2>&1; status=$$?; \
	  sed -n 's/^RESULT /'$$name': /p' $$log; \
	  if test $$status -ne 0 && grep -q "^RESULT FAIL: .*$$reason" $$log && ! test -e $$out; then \
	    echo "rejected: $$name"; else echo "not rejected: $$name"; verdict=FAIL; fi; \
	  rm -f $(TIMING_BUILD)/flat_bad_$$name.*.spef; \
	done; \
	echo "RESULT $$verdict: the flat SPEF refuses a lane pin with no lane net and a lane port with no top net"; \
	test $$verdict = PASS

# Cross-ratio table
# Written from the functional sessions of the last flat run into the document that goes to chip integration
CROSS_RATIO_JSON ?= $(TIMING_BUILD)/flat_$(FLAT_LEVEL)_func_slow.json $(TIMING_BUILD)/flat_$(FLAT_LEVEL)_func_fast.json

cross-ratio-table:
	@scripts/cross_ratio_table.py --out doc/cross_ratio.rst --skew-limit $(CLOCK_SKEW_LIMIT) $(CROSS_RATIO_JSON)

# Damaged copies of the last functional slow-corner JSON, and one that is missing, must each stop the table before
# it is written
CROSS_RATIO_BAD_BASE ?= $(word 1,$(CROSS_RATIO_JSON))

cross-ratio-table-bad:
	@mkdir -p $(TIMING_BUILD); verdict=PASS; out=$(TIMING_BUILD)/cross_ratio_bad.rst; \
	test -f $(CROSS_RATIO_BAD_BASE) || { echo "RESULT FAIL: no JSON to damage, $(CROSS_RATIO_BAD_BASE) is missing"; exit 1; }; \
	for case in "flat_truncated:is not valid JSON" "flat_no_setup_slack:has no setup_slack_ps" "missing:is missing"; do \
	  name=$${case%%:*}; reason=$${case#*:}; input=$(TIMING_BUILD)/cross_ratio_bad_$$name.json; rm -f $$input $$out; \
	  test $$name = missing || sed -f tests/cases/$$name.sed $(CROSS_RATIO_BAD_BASE) > $$input; \
	  scripts/cross_ratio_table.py --out $$out --skew-limit $(CLOCK_SKEW_LIMIT) $$input $(wordlist 2,9,$(CROSS_RATIO_JSON)) \
	    > $(TIMING_BUILD)/cross_ratio_bad_$$name.log 2>&1; status=$$?; \
	  sed -n 's/^RESULT /'$$name': /p' $(TIMING_BUILD)/cross_ratio_bad_$$name.log; \
	  if test $$status -ne 0 && grep -q "^RESULT FAIL: .*$$reason" $(TIMING_BUILD)/cross_ratio_bad_$$name.log && ! test -e $$out; then \
	    echo "rejected: $$name"; else echo "not rejected: $$name"; verdict=FAIL; fi; \
	done; \
	echo "RESULT $$verdict: the cross-ratio table refuses a truncated JSON, one without setup slack and a missing one"; \
	test $$verdict = PASS
