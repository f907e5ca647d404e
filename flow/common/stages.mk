# Make helpers for the level flows, included by flow/lane.mk and flow/cms.mk

# ORFS_DONT_USE: cells kept from mapping and repair; passed as DONT_USE_CELLS on ORFS's command line because the platform overwrites it.
# DFFHQx4 is left out because it has no scan twin, so every flop maps to DFFHQN and swaps to SDFH.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# orfs: $(call orfs,CONFIG,WORK_HOME,TARGETS) runs ORFS targets for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(3)

# flow_overrides: the command-line settings of variables that a level's configuration names. Others, such as a
# simulation's netlist, leave the stages alone.
flow_overrides = $(foreach setting,$(MAKEOVERRIDES),$(if $(shell grep -lw -- '$(firstword $(subst =, ,$(setting)))' \
  flow/lane/config.mk flow/cms/config.mk flow/common/asap7.mk),$(setting)))

# content_hash: $(call content_hash,FILES) writes the hash of FILES and of the flow's command-line settings to the
# target, touching it only when the hash changes
content_hash = mkdir -p $(@D) && { sha256sum $(1); echo '$(flow_overrides)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# rehash: prerequisite of every hash file, so that each make recomputes it
.PHONY: rehash
rehash:
