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

.PHONY: eco-source eco-synth eco-routed eco-swap eco-final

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
eco_orfs = $(call orfs,flow/cms/config.mk,$(ECO_WORK),CMS_LANE_PORTS=$(abspath $(CMS_LANE_PORTS)) \
  CMS_LANE_LEF=$(abspath $(CMS_LANE_LEF)) \
  $(if $(CMS_LANE_LIBS),CMS_LANE_SLOW_LIB=$(abspath $(word 1,$(CMS_LANE_LIBS))) CMS_LANE_FAST_LIB=$(abspath $(word 2,$(CMS_LANE_LIBS))) \
  CMS_LANE_GDS=$(abspath $(BUILD)/lane/final.gds)) $(1))

$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/source.done rehash | $(CMS_LANE_PORTS) $(CMS_VIEWS)
	@$(call content_hash,$(ECO_RTL) $(CMS_LANE_PORTS) $(CMS_SDC) $(CMS_VIEWS) $(CMS_CONFIG))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	rm -f $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt
	$(call eco_orfs,VERILOG_FILES='$(abspath $(ECO_SOURCE)/rtl/lucca_pkg.sv $(filter-out %/lucca_pkg.sv,$(ECO_RTL)) \
	  $(CMS_LANE_PORTS))' do-yosys-canonicalize do-yosys do-1_synth)
	cp $(ECO_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_BUILD)/synth.v

# The netlist edit on the top's final database (flow/cms/eco_half_reset.tcl), then the ECO stage's route session,
# which routes every wire again inside the kept global-route guides, on twelve threads
ECO_INPUTS := flow/cms/eco_half_reset.tcl

$(ECO_BUILD)/placed.hash: $(CMS_BUILD)/final.hash rehash
	@$(call content_hash,$(CMS_BUILD)/final.hash $(ECO_INPUTS))

$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/placed.hash $(CMS_BUILD)/final.odb
	$(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/eco_half_reset.tcl) ECO_DB=$(abspath $(CMS_BUILD)/final.odb) \
	  ECO_OUT=$(abspath $@) RUN_LOG_NAME_STEM=7_eco_half_reset) > $(ECO_BUILD)/placed.rpt
	grep -h '^half_rst QN\|^placed' $(ECO_BUILD)/placed.rpt

$(ECO_BUILD)/routed.hash: $(ECO_BUILD)/placed.hash rehash
	@$(call content_hash,$(ECO_BUILD)/placed.hash $(CMS_ECO_INPUTS))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.hash $(ECO_BUILD)/placed.odb
	$(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/eco.tcl) ECO_STEP=route ECO_DB=$(abspath $(ECO_BUILD)/placed.odb) \
	  ECO_OUT=$(abspath $@) ECO_THREADS=12 RUN_LOG_NAME_STEM=7_eco_route) > $(ECO_BUILD)/routed.rpt
	grep -h '^wires removed\|^guides kept' $(ECO_BUILD)/routed.rpt

eco-routed: $(ECO_BUILD)/routed.odb

# Threshold-voltage swaps on the new route, as after each of the top's routes (flow/cms/vt_swap.tcl)
eco_swap = $(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/vt_swap.tcl) SWAP_STEP=$(1) SWAP_MODE=$(2) SWAP_CORNER=$(3) \
  SWAP_DB=$(abspath $(4)) SWAP_OUT=$(abspath $(5)) SWAP_SPEF=$(abspath $(ECO_BUILD)/swap.spef) \
  SWAP_SDC=$(abspath constraints/lucca_cms.$(2).sdc) SWAP_LIST=$(abspath $(ECO_BUILD)/swap.list) \
  SWAP_SETUP_MARGIN_PS=15 SWAP_HOLD_MARGIN_PS=10 SWAP_SLEW_MARGIN_PS=10 RUN_LOG_NAME_STEM=7_swap_$(1)_$(2)_$(3))

$(ECO_BUILD)/swap.hash: $(ECO_BUILD)/routed.hash rehash
	@$(call content_hash,$(ECO_BUILD)/routed.hash $(CMS_SWAP_INPUTS))

$(ECO_BUILD)/swap.odb: $(ECO_BUILD)/swap.hash $(ECO_BUILD)/routed.odb
	rm -f $(ECO_BUILD)/swap.list $(ECO_BUILD)/swap_*.odb
	$(call eco_swap,extract,func,SS,$(ECO_BUILD)/routed.odb,$(ECO_BUILD)/swap_extract.odb) > $(ECO_BUILD)/swap_extract.rpt
	$(call eco_swap,setup,func,SS,$(ECO_BUILD)/routed.odb,$(ECO_BUILD)/swap_func_ss.odb) > $(ECO_BUILD)/swap_func_ss.rpt
	$(call eco_swap,hold,func,FF,$(ECO_BUILD)/swap_func_ss.odb,$(ECO_BUILD)/swap_func_ff.odb) > $(ECO_BUILD)/swap_func_ff.rpt
	$(call eco_swap,hold,scan,FF,$(ECO_BUILD)/swap_func_ff.odb,$(ECO_BUILD)/swap_scan_ff.odb) > $(ECO_BUILD)/swap_scan_ff.rpt
	$(call eco_swap,report,func,SS,$(ECO_BUILD)/swap_scan_ff.odb,$(ECO_BUILD)/swap_report.odb) > $(ECO_BUILD)/swap_report.rpt
	grep -h '^before:\|^after:\|^pass\|^swaps taken\|^cells\|miss ' $(ECO_BUILD)/swap_func_ss.rpt \
	  $(ECO_BUILD)/swap_func_ff.rpt $(ECO_BUILD)/swap_scan_ff.rpt $(ECO_BUILD)/swap_report.rpt
	cp $(ECO_BUILD)/swap_scan_ff.odb $@

eco-swap: $(ECO_BUILD)/swap.odb

# Final database, netlist, DEF and GDS with the lanes' GDS merged
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/swap.hash rehash
	@$(call content_hash,$(ECO_BUILD)/swap.hash flow/cms/write_final.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash $(ECO_BUILD)/swap.odb
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final.*
	$(call eco_orfs,run RUN_SCRIPT=$(abspath flow/cms/write_final.tcl) FINAL_DB=$(abspath $(ECO_BUILD)/swap.odb) \
	  FINAL_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) FINAL_DEF=$(abspath $(ECO_RESULTS)/6_final.def) \
	  FINAL_VERILOG=$(abspath $(ECO_BUILD)/final.v) RUN_LOG_NAME_STEM=7_write_final)
	$(call eco_orfs,do-gds)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.odb $@

eco-final: $(ECO_BUILD)/final.odb
