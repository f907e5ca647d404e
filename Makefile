# Lucca-CMS build: each stage writes under build/ and is redone when its inputs change

SHELL := /bin/bash
BUILD := build

.PHONY: all model bench lane cms signoff ci clean

include flow/lane.mk
include flow/cms.mk
include flow/eco.mk
include model/model.mk
include scripts/checks.mk
include scripts/timing.mk
include sim/sim.mk
include scripts/handoff.mk

ci:
	scripts/ci.sh

signoff:
	scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/*
