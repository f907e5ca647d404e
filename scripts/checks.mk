# Own checks of the targets that signoff does not measure, each with a damaged input that it must reject.
# They read the flow's outputs and never rebuild them, so no flow file is a prerequisite here.

CHECKS_BUILD := $(BUILD)/checks
VT_STAGE ?= placed
LAYERS_STAGE ?= placed
BLOOM_NETLIST ?= $(BUILD)/cms/synth.v
CHECKS_CMS_BUILD ?= $(BUILD)/cms
SIGNOFF_RUNS ?= $(BUILD)/signoff
OPENROAD_CHECK := openroad -threads 2 -no_init -exit
ASAP7_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

# run_check: $(call run_check,LOG,COMMAND) shows the check's result and fails unless it ran to a PASS
run_check = mkdir -p $(CHECKS_BUILD); $(2) > $(1) 2>&1; status=$$?; \
  grep -v -E '^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039\]|\[INFO ORD-0030\]|swig/python)' $(1); \
  test $$status -eq 0 && grep -q '^PASS: ' $(1)

# must_fail: $(call must_fail,LOG,COMMAND,VERDICT) passes only when the check fails with the verdict given
must_fail = mkdir -p $(CHECKS_BUILD); $(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(1); \
  if test $$status -ne 0 && grep -Eq '^FAIL: $(3)' $(1); then echo "PASS: rejected, $(1)"; \
  else echo "FAIL: not rejected, $(1)"; false; fi

.PHONY: checks checks-bad check-vt check-vt-bad check-layers check-layers-bad check-ir-sum check-ir-sum-fixture \
  check-ir-sum-bad check-bloom-loop check-bloom-loop-bad check-phy-registers check-phy-registers-bad

checks: check-vt check-layers check-ir-sum check-bloom-loop check-phy-registers

checks-bad: check-vt-bad check-layers-bad check-ir-sum-fixture check-ir-sum-bad check-bloom-loop-bad check-phy-registers-bad

# SLVT share of the lane, the top and the whole block
check-vt:
	@$(call run_check,$(CHECKS_BUILD)/vt.txt,CHECK_LANE_ODB=$(BUILD)/lane/$(VT_STAGE).odb \
	  CHECK_CMS_ODB=$(CHECKS_CMS_BUILD)/$(VT_STAGE).odb $(OPENROAD_CHECK) -python scripts/check_vt.py)

check-vt-bad:
	mkdir -p $(CHECKS_BUILD)
	CASE_IN=$(BUILD)/lane/$(VT_STAGE).odb CASE_OUT=$(CHECKS_BUILD)/lane_slvt.odb \
	  $(OPENROAD_CHECK) tests/cases/lane_rvt_to_slvt.tcl > $(CHECKS_BUILD)/lane_slvt.log 2>&1
	@$(call must_fail,$(CHECKS_BUILD)/vt_bad.txt,CHECK_LANE_ODB=$(CHECKS_BUILD)/lane_slvt.odb \
	  CHECK_CMS_ODB=$(CHECKS_CMS_BUILD)/$(VT_STAGE).odb $(OPENROAD_CHECK) -python scripts/check_vt.py,SLVT share above 35%)

# Routed layers: the routed-layers item of the floorplan check, on both levels' databases before the final one
check-layers:
	@mkdir -p $(CHECKS_BUILD); verdict=PASS; \
	for level in lane cms; do \
	  log=$(CHECKS_BUILD)/layers_$$level.txt; \
	  odb=$(BUILD)/lane/$(LAYERS_STAGE).odb; [ $$level = cms ] && odb=$(CHECKS_CMS_BUILD)/$(LAYERS_STAGE).odb; \
	  CHECK_LEVEL=$$level CHECK_ODB=$$odb CHECK_CONFIG=flow/$$level/config.mk \
	    $(OPENROAD_CHECK) -python scripts/check_floorplan.py > $$log 2>&1; \
	  line=$$(grep -E '^(pass|FAIL): routed layers' $$log); \
	  grep -Eq '^[0-9]+ passed, [0-9]+ failed' $$log && case "$$line" in pass:*) ;; *) verdict=FAIL ;; esac || verdict=FAIL; \
	  echo "$$level: $${line:-no routed-layers result, see $$log}"; \
	done; \
	echo "$$verdict: routed layers of the lane and the top ($(LAYERS_STAGE) databases)"; test $$verdict = PASS

check-layers-bad:
	mkdir -p $(CHECKS_BUILD)
	CASE_IN=$(BUILD)/lane/$(LAYERS_STAGE).odb CASE_OUT=$(CHECKS_BUILD)/lane_via_m7.odb \
	  $(OPENROAD_CHECK) tests/cases/lane_supply_via_m7.tcl > $(CHECKS_BUILD)/lane_via_m7.log 2>&1
	@CHECK_LEVEL=lane CHECK_ODB=$(CHECKS_BUILD)/lane_via_m7.odb CHECK_CONFIG=flow/lane/config.mk \
	  $(OPENROAD_CHECK) -python scripts/check_floorplan.py > $(CHECKS_BUILD)/layers_bad.txt 2>&1; \
	grep -E '^(pass|FAIL): (routed layers|no supply wire)' $(CHECKS_BUILD)/layers_bad.txt; \
	if grep -q '^FAIL: routed layers' $(CHECKS_BUILD)/layers_bad.txt; then echo "PASS: rejected, $(CHECKS_BUILD)/layers_bad.txt"; \
	else echo "FAIL: not rejected, $(CHECKS_BUILD)/layers_bad.txt"; false; fi

# Static IR drop of the two levels added per rail, from their sign-off runs
check-ir-sum:
	@$(call run_check,$(CHECKS_BUILD)/ir_sum.txt,scripts/check_ir_sum.py $(SIGNOFF_RUNS))

check-ir-sum-fixture:
	@$(call run_check,$(CHECKS_BUILD)/ir_sum_within.txt,scripts/check_ir_sum.py tests/cases/ir_sum_within)

check-ir-sum-bad:
	@$(call must_fail,$(CHECKS_BUILD)/ir_sum_over.txt,scripts/check_ir_sum.py tests/cases/ir_sum_over,IR drop sum above 3%)
	@$(call must_fail,$(CHECKS_BUILD)/ir_sum_missing.txt,scripts/check_ir_sum.py tests/cases/ir_sum_missing,IR drop sum. drop/VSS of lucca_lane was not measured)

# Bloom read-to-write loop on the top's netlist
check-bloom-loop:
	@$(call run_check,$(CHECKS_BUILD)/bloom_loop.txt,scripts/check_bloom_loop.py $(BLOOM_NETLIST) $(ASAP7_LIBERTY))

check-bloom-loop-bad:
	mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/bloom_loop_missing_stage.sed $(BLOOM_NETLIST) > $(CHECKS_BUILD)/synth_missing_stage.v
	sed -f tests/cases/bloom_loop_extra_stage.sed $(BLOOM_NETLIST) > $(CHECKS_BUILD)/synth_extra_stage.v
	@$(call must_fail,$(CHECKS_BUILD)/bloom_loop_missing.txt,scripts/check_bloom_loop.py \
	  $(CHECKS_BUILD)/synth_missing_stage.v $(ASAP7_LIBERTY),bloom read-to-write loop is not 5)
	@$(call must_fail,$(CHECKS_BUILD)/bloom_loop_extra.txt,scripts/check_bloom_loop.py \
	  $(CHECKS_BUILD)/synth_extra_stage.v $(ASAP7_LIBERTY),bloom read-to-write loop is not 5)

# PHY port registers beside their pins on the placed top
PHY_REGISTERS_STAGE ?= placed

check-phy-registers:
	@$(call run_check,$(CHECKS_BUILD)/phy_registers.txt,CHECK_ODB=$(CHECKS_CMS_BUILD)/$(PHY_REGISTERS_STAGE).odb \
	  $(OPENROAD_CHECK) -python scripts/check_phy_registers.py)

check-phy-registers-bad:
	mkdir -p $(CHECKS_BUILD)
	CASE_IN=$(CHECKS_CMS_BUILD)/$(PHY_REGISTERS_STAGE).odb CASE_OUT=$(CHECKS_BUILD)/phy_register_far.odb \
	  $(OPENROAD_CHECK) tests/cases/phy_register_far.tcl > $(CHECKS_BUILD)/phy_register_far.log 2>&1
	@$(call must_fail,$(CHECKS_BUILD)/phy_registers_bad.txt,CHECK_ODB=$(CHECKS_BUILD)/phy_register_far.odb \
	  $(OPENROAD_CHECK) -python scripts/check_phy_registers.py,PHY port registers. register or repeater farther than 20 um .*qdr0_wr_data.5..$$)
