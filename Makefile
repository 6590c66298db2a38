# Flush coalescer: checks, protocol models, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk

SIGNOFF ?= signoff
CONFIG := signoff/flc.toml
SIGNOFF_JOBS ?= 8
OPENROAD ?= openroad
KIT_LEF = $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x128.lef fakeram7_64x256.lef fakeram7_128x64.lef)
KIT_LIBERTY_SS = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort $(wildcard \
    /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
    $(addprefix /opt/orfs/flow/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_128x64.lib)

.PHONY: help ci ci-function ci-flow model bench early chains own-checks clean FORCE

help:
	@echo "make ci        what CI runs on every landing"
	@echo "make model     protocol models (outside CI)"
	@echo "make bench     testbench runs on the RTL"
	@echo "make signoff   every stage from a clean checkout to GDS, then the whole sign-off and the own checks"

# Content stamps
# A stamp holds the hash of a stage's source files and is rewritten only when
# that hash changes, so a stage is redone when the content of its inputs
# changes, not their dates.
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# CI: bench and mutants on the RTL, then the flow through global placement with its checks
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci-function

ci-flow: equiv early floorplan-check chains

bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/bench

early: $(FLC_BUILD)/4_global_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLC_BUILD)/4_global_place.def --out build/signoff/early

# Scan chains against the targets, on the placed design
chains: $(FLC_BUILD)/4_global_place.odb
	SCAN_LEF="$(KIT_LEF)" SCAN_LIBERTY="$(KIT_LIBERTY_SS)" SCAN_DEF=$(FLC_BUILD)/4_global_place.def \
	    SCAN_SDC=constraints/shift.sdc SCAN_CHAINS=$(FLC_BUILD)/scan_chains.txt \
	    $(OPENROAD) -threads 4 -exit scripts/scan_check_chains.tcl

# Protocol models
model:
	model/run.sh

clean:
	rm -rf build/flc build/signoff build/model
