# ECO of the routed top for the RTL mends in eco/, on the database that flow/cms.mk builds from the RTL as it stands.
# The patches apply to a copy of rtl/ and tb/ under build/eco/source, which the ECO's own sign-off configuration
# (signoff/lucca_cms_eco.toml) and its synthesis read. Each stage keeps its result under build/eco and runs again
# only when the content of its inputs changes, like the stages of the two levels.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_WORK := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/lucca_cms/base
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(CMS_RTL))

.PHONY: eco-source eco-synth eco-routed eco-swap eco-final cms-image-routed

# Patched sources
$(ECO_BUILD)/source.hash: rehash
	@$(call content_hash,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES))

$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	touch $@

eco-source: $(ECO_BUILD)/source.done

# Synthesis of the patched RTL, as the top's own, for sign-off's equivalence check
eco_orfs = $(call top_orfs,$(ECO_WORK),$(1))

$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/source.done rehash | $(CMS_LANE_PORTS) $(CMS_VIEWS)
	@$(call content_hash,$(ECO_RTL) $(CMS_LANE_PORTS) $(CMS_SDC) $(CMS_VIEWS) $(CMS_CONFIG))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	rm -f $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt
	$(call eco_orfs,VERILOG_FILES='$(abspath $(ECO_SOURCE)/rtl/lucca_pkg.sv $(filter-out %/lucca_pkg.sv,$(ECO_RTL)) \
	  $(CMS_LANE_PORTS))' do-yosys-canonicalize do-yosys do-1_synth)
	cp $(ECO_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_BUILD)/synth.v

# The netlist edits on the top's final database, one session each: the half copy of the core reset
# (flow/cms/eco_half_reset.tcl), the progress gates (flow/cms/eco_progress_gate.tcl) and the scan chains' balance
# (flow/cms/eco_scan_balance.tcl). Then the ECO stage's route session, which routes every wire again inside the kept
# global-route guides, on twelve threads.
ECO_INPUTS := flow/cms/eco_netlist.tcl flow/cms/eco_half_reset.tcl flow/cms/eco_progress_gate.tcl \
  flow/cms/eco_scan_balance.tcl
eco_edit = $(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/eco_$(1).tcl) ECO_DB=$(abspath $(2)) ECO_OUT=$(abspath $(3)) \
  RUN_LOG_NAME_STEM=7_eco_$(1)) > $(ECO_BUILD)/placed_$(1).rpt

$(ECO_BUILD)/placed.hash: $(CMS_BUILD)/final.hash rehash
	@$(call content_hash,$(CMS_BUILD)/final.hash $(ECO_INPUTS))

$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/placed.hash $(CMS_BUILD)/final.odb
	$(call eco_edit,half_reset,$(CMS_BUILD)/final.odb,$(ECO_BUILD)/placed_half_reset.odb)
	$(call eco_edit,progress_gate,$(ECO_BUILD)/placed_half_reset.odb,$(ECO_BUILD)/placed_progress_gate.odb)
	$(call eco_edit,scan_balance,$(ECO_BUILD)/placed_progress_gate.odb,$@)
	grep -h '^half_rst QN\|^placed\|loads moved\|^chain' $(ECO_BUILD)/placed_half_reset.rpt \
	  $(ECO_BUILD)/placed_progress_gate.rpt $(ECO_BUILD)/placed_scan_balance.rpt

$(ECO_BUILD)/routed.hash: $(ECO_BUILD)/placed.hash rehash
	@$(call content_hash,$(ECO_BUILD)/placed.hash $(CMS_ECO_INPUTS))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.hash $(ECO_BUILD)/placed.odb
	$(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/eco.tcl) ECO_STEP=route ECO_DB=$(abspath $(ECO_BUILD)/placed.odb) \
	  ECO_OUT=$(abspath $@) ECO_THREADS=12 RUN_LOG_NAME_STEM=7_eco_route) > $(ECO_BUILD)/routed.rpt
	grep -h '^wires removed\|^guides kept' $(ECO_BUILD)/routed.rpt

eco-routed: $(ECO_BUILD)/routed.odb

# Threshold-voltage swaps on the new route, as after each of the top's routes (flow/cms/vt_swap.tcl)
$(ECO_BUILD)/swap.hash: $(ECO_BUILD)/routed.hash rehash
	@$(call content_hash,$(ECO_BUILD)/routed.hash $(CMS_SWAP_INPUTS))

$(ECO_BUILD)/swap.odb: $(ECO_BUILD)/swap.hash $(ECO_BUILD)/routed.odb
	$(call swap_stage,$(ECO_BUILD)/routed.odb,$(ECO_BUILD)/swap,$(ECO_WORK))
	cp $(ECO_BUILD)/swap_scan_ff.odb $@

eco-swap: $(ECO_BUILD)/swap.odb

# Final database, netlist, DEF and GDS with the lanes' GDS merged
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/swap.hash rehash
	@$(call content_hash,$(ECO_BUILD)/swap.hash flow/cms/write_final.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash $(ECO_BUILD)/swap.odb
	$(call final_stage,$(ECO_BUILD)/swap.odb,$(ECO_BUILD),$(ECO_WORK))

eco-final: $(ECO_BUILD)/final.odb

# Layout picture of the routed top as the ECO leaves it, which is the top handed over
doc/images/cms_routed.png: $(ECO_BUILD)/final.odb flow/cms/image.tcl flow/cms/image.py
	mkdir -p $(dir $@)
	$(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/image.tcl) IMAGE_DB=$(abspath $<) \
	  IMAGE_DEF=$(abspath $(ECO_BUILD)/final.def) RUN_LOG_NAME_STEM=7_image)
	klayout -zz -rd def=$(ECO_BUILD)/final.def -rd image=$@ -r flow/cms/image.py

cms-image-routed: doc/images/cms_routed.png
