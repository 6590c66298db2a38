# Flush coalescer: checks, protocol models, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# Sources
# rtl/ and tb/ hold release 1.0 as the specification's lock keeps it. The design that is built, simulated
# and signed off is release 1.3, a copy of them with the patches of releases 1.1, 1.2 and 1.3 applied in
# order. The copy is written again whenever the content of its inputs changes.
PYTHON ?= python3
RELEASE_PATCHES = eco/rtl.patch eco/tb.patch eco/tb_resets.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
RELEASE_SOURCES = build/src
FLC_DESIGN = $(RELEASE_SOURCES)/design.json
RELEASE_SOURCES_FAILED := $(shell mkdir -p build && $(PYTHON) scripts/eco_sources.py --unless-same --out $(RELEASE_SOURCES) \
    $(addprefix --patch ,$(RELEASE_PATCHES)) > build/src.log 2>&1 || echo failed)
ifneq ($(RELEASE_SOURCES_FAILED),)
$(error the patched sources could not be written, see build/src.log)
endif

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

# Run-time SRAM views, which the sign-off configuration names for every corner
POWER_LIB = $(FLC_BUILD)/power_lib

.PHONY: help ci ci-function ci-flow model bench early chains own-checks clean FORCE

help:
	@echo "make ci        what CI runs on every landing"
	@echo "make model     protocol models (outside CI)"
	@echo "make bench     testbench runs on the RTL"
	@echo "make signoff   every stage from a clean checkout to GDS, then the whole sign-off and the own checks"
	@echo "make views     hand-off views in build/flc/views; make views-check reads them back"
	@echo "make same-bucket  power over the same-bucket phase of the workload run"
	@echo "make reports   pictures, SRAM clock arrivals, drop maps and cells by unit in build/reports"

# Content stamps
# A stamp holds the hash of a stage's source files and is rewritten only when
# that hash changes, so a stage is redone when the content of its inputs
# changes, not their dates.
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# CI: bench and mutants on the RTL, and the flow through global placement with its checks
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-flow: equiv early floorplan-check chains

bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/bench

early: $(FLC_BUILD)/4_global_place.odb $(POWER_LIB)/fakeram_256x128.lib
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

# Run-time SRAM views for power and IR, generated from the kit's views
STAMP_INPUTS_power_views = scripts/sram_power_views.py
$(POWER_LIB)/fakeram_256x128.lib: $(STAMP_DIR)/power_views.sha
	$(PYTHON) scripts/sram_power_views.py $(POWER_LIB)

# IR feed points under the bump pads, from the routed layout
power-sources: $(FLC_BUILD)/10_final.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(FLC_BUILD)/10_final.def signoff/flc_power.toml

# Own checks of the final layout and netlist, each a target of its own so that make -k runs them all
FINAL_NETLIST = $(FLC_BUILD)/10_final.v
OWN ?= build/own
OWN_CHECKS = own-chains own-scan-shift own-xcheck-rtl own-xcheck-netlist own-bist own-hold-buffers own-slvt \
    own-stagger own-ir-shift own-floorplan
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)
$(OWN_CHECKS): $(FLC_BUILD)/10_final.odb | $(OWN)
$(OWN):
	mkdir -p $@

own-chains:
	SCAN_LEF="$(KIT_LEF)" SCAN_LIBERTY="$(KIT_LIBERTY_SS)" SCAN_DEF=$(FLC_BUILD)/10_final.def \
	    SCAN_SDC=constraints/shift.sdc SCAN_CHAINS=$(FLC_BUILD)/scan_chains.txt \
	    $(OPENROAD) -threads 4 -exit scripts/scan_check_chains.tcl 2>&1 | tee $(OWN)/chains.log
own-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(FLC_BUILD)/scan_chains.txt \
	    $(addprefix --model ,$(wildcard models/*.sv)) --workdir $(OWN)/scan_shift 2>&1 | tee $(OWN)/scan_shift.log
XCHECK_DESIGN ?= $(FLC_DESIGN)
own-xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --design $(XCHECK_DESIGN) --workdir $(OWN)/xcheck_rtl 2>&1 | tee $(OWN)/xcheck_rtl.log
own-xcheck-netlist:
	$(PYTHON) scripts/xcheck.py --netlist $(FINAL_NETLIST) --workdir $(OWN)/xcheck_netlist 2>&1 | tee $(OWN)/xcheck_netlist.log
own-bist:
	$(PYTHON) scripts/netlist_bist.py $(FINAL_NETLIST) --design $(FLC_DESIGN) 2>&1 | tee $(OWN)/bist.log
own-hold-buffers:
	$(PYTHON) scripts/check_targets.py hold_buffers --def $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) 2>&1 | tee $(OWN)/hold_buffers.log
own-slvt:
	$(PYTHON) scripts/check_targets.py slvt --def $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) 2>&1 | tee $(OWN)/slvt.log
own-stagger: $(FLC_BUILD)/10_final.stagger_SS.txt $(FLC_BUILD)/10_final.stagger_FF.txt
	grep -h -E "worst distance|PASS|FAIL" $(FLC_BUILD)/10_final.stagger_SS.txt $(FLC_BUILD)/10_final.stagger_FF.txt | tee $(OWN)/stagger.log
	! grep -q FAIL $(OWN)/stagger.log
own-ir-shift: $(POWER_LIB)/fakeram_256x128.lib
	IR_DEF=$(FLC_BUILD)/10_final.def IR_SRAM_LIBS=$(POWER_LIB) IR_OUT=$(abspath $(OWN))/ir_shift \
	    $(OPENROAD) -threads 4 -exit scripts/ir_shift.tcl 2>&1 | tee $(OWN)/ir_shift.log
# Utilization and the floorplan targets are held on the placed design, before fill
FLOORPLAN_STAGE ?= 5_detail_place
own-floorplan:
	FLC_RESULTS=$(abspath $(FLC_BUILD)) FLC_CHECK_DB=$(abspath $(FLC_BUILD))/$(FLOORPLAN_STAGE).odb \
	    $(LAYOUT_TOOL) -exit scripts/check_floorplan.tcl 2>&1 | tee $(OWN)/floorplan.log

# Reports and pictures of the final layout
LAYOUT_REPORTS ?= build/reports
# The sign-off runs whose drop the maps draw, the global route report whose overflow the routing-use picture
# marks, and the design file whose workload run access-count repeats
POWER_RUN ?= build/signoff/flc
SHIFT_RUN ?= build/signoff/flc-shift
CONGESTION_REPORT ?= $(FLC_BUILD)/7_global_route.congestion.rpt
BENCH_DESIGN ?= $(FLC_DESIGN)
KIT_LIBERTY_FF = $(subst _SS_,_FF_,$(KIT_LIBERTY_SS))
.PHONY: reports pictures sram-clocks ir-maps unit-cells access-count
reports: pictures sram-clocks ir-maps unit-cells access-count
$(LAYOUT_REPORTS):
	mkdir -p $@

# Floorplan with cells by unit, signal wiring, and routing use per tile
pictures: $(LAYOUT_REPORTS)/floorplan.png $(LAYOUT_REPORTS)/routed.png $(LAYOUT_REPORTS)/routing_use.png
$(LAYOUT_REPORTS)/floorplan.png: $(FLC_BUILD)/10_final.odb scripts/layout_pictures.py | $(LAYOUT_REPORTS)
	$(PYTHON) scripts/layout_pictures.py floorplan $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) \
	    --netlist $(FLC_BUILD)/10_final.v --title "flc floorplan: final layout" --output $@
$(LAYOUT_REPORTS)/routed.png: $(FLC_BUILD)/10_final.odb scripts/layout_pictures.py | $(LAYOUT_REPORTS)
	$(PYTHON) scripts/layout_pictures.py routed $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) \
	    --title "flc signal wiring: final layout" --output $@
$(LAYOUT_REPORTS)/routing_use.png: $(FLC_BUILD)/10_final.odb scripts/layout_pictures.py | $(LAYOUT_REPORTS)
	$(PYTHON) scripts/layout_pictures.py congestion $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) \
	    --layers M2 M3 M4 M5 M6 M7 --report $(CONGESTION_REPORT) \
	    --title "flc routing use: final layout" --output $@

# SRAM clock arrivals against their flops, and slack at the SRAMs, one corner a run (SS or FF)
sram-clocks: $(LAYOUT_REPORTS)/sram_clock_SS.txt $(LAYOUT_REPORTS)/sram_clock_FF.txt
$(LAYOUT_REPORTS)/sram_clock_%.txt: $(FLC_BUILD)/10_final.odb scripts/sram_clock_report.tcl constraints/func.sdc | $(LAYOUT_REPORTS)
	SRAM_CORNER=$* SRAM_LEF="$(KIT_LEF)" SRAM_LIBERTY="$(KIT_LIBERTY_$*)" SRAM_DEF=$(FLC_BUILD)/10_final.def \
	    SRAM_SPEF=$(FLC_BUILD)/10_final.spef SRAM_SDC=constraints/func.sdc \
	    $(OPENROAD) -threads 4 -exit scripts/sram_clock_report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@sed -n '/^sram_clock_report: corner/,/^sram_clock_report: worst paths/p' $@

# Static drop maps from the sign-off runs of both workloads
ir-maps: | $(LAYOUT_REPORTS)
	$(PYTHON) scripts/ir_map.py $(POWER_RUN) --def $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) \
	    --sources signoff/flc_power.toml --limits signoff/flc.limits.toml \
	    --output $(LAYOUT_REPORTS)/ir_func_{rail}.png | tee $(LAYOUT_REPORTS)/ir_func.txt
	$(PYTHON) scripts/ir_map.py $(SHIFT_RUN) --def $(FLC_BUILD)/10_final.def $(addprefix --lef ,$(KIT_LEF)) \
	    --sources signoff/flc_power.toml --limits signoff/flc.limits.toml \
	    --output $(LAYOUT_REPORTS)/ir_shift_{rail}.png | tee $(LAYOUT_REPORTS)/ir_shift.txt

# Accesses of each SRAM and transfers per cycle in the workload run's stress window, on the RTL
access-count: | $(LAYOUT_REPORTS)
	$(PYTHON) scripts/access_count.py --design $(BENCH_DESIGN) --workdir $(abspath $(LAYOUT_REPORTS))/access_count | tee $(LAYOUT_REPORTS)/access_count.txt

# Cells of each unit in the final netlist
unit-cells: | $(LAYOUT_REPORTS)
	$(PYTHON) scripts/unit_cells.py $(FINAL_NETLIST) | tee $(LAYOUT_REPORTS)/unit_cells.txt

# Whole sign-off from a clean build: every stage to GDS, the command on both workloads, the own checks,
# the views' read-back and the reports. Every part runs, and the target fails at the end if any part failed.
signoff: handoff $(POWER_LIB)/fakeram_256x128.lib
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/flc || status=1; \
	$(SIGNOFF) run signoff/flc_shift.toml -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/flc-shift || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) layout-views-check || status=1; \
	$(MAKE) -k reports || status=1; \
	exit $$status

# Power over the same-bucket phase of the workload run (one event a cycle into one bucket), recorded beside
# the stress window that sign-off judges; outside make signoff
.PHONY: same-bucket
same-bucket: handoff $(POWER_LIB)/fakeram_256x128.lib
	$(SIGNOFF) run signoff/flc_same_bucket.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/flc-same-bucket

# Hand-off views of the layout of FLC_BUILD in $(FLC_BUILD)/views, and their read-back against the sign-off
# run of the same layout
.PHONY: views views-check layout-views layout-views-check pin-order
views: layout-views
views-check: layout-views-check

STA ?= sta
VIEWS_SIGNOFF ?= build/signoff/flc/report.json
layout-views: $(FLC_VIEWS)/flc.gds $(FLC_VIEWS)/flc.lef $(FLC_VIEW_LIBERTY) $(FLC_VIEWS)/flc.v $(FLC_VIEWS)/flc.pg.v \
    $(FLC_VIEWS)/flc.spef $(FLC_VIEW_SDC) $(FLC_VIEWS)/flc.scan

$(FLC_VIEWS)/flc.gds: $(FLC_BUILD)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(FLC_VIEWS)/flc.v $(FLC_VIEWS)/flc.pg.v: $(FLC_VIEWS)/flc.%: $(FLC_BUILD)/10_final.odb
	@mkdir -p $(@D)
	cp $(FLC_BUILD)/10_final.$* $@

# Scan chains traced in the final netlist, and the table of chains for the integration notes
$(FLC_VIEWS)/flc.scan: $(FLC_BUILD)/10_final.odb scripts/scan_description.py constraints/shift.sdc constraints/capture.sdc \
    constraints/bist.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --netlist $(FLC_BUILD)/10_final.v --chains $(FLC_BUILD)/scan_chains.txt \
	    --sdc constraints/shift.sdc --sdc constraints/capture.sdc --sdc constraints/bist.sdc \
	    --out $@ --table $(FLC_VIEWS)/flc_scan_chains.rst

layout-views-check: layout-views
	$(PYTHON) scripts/check_views.py --views $(FLC_VIEWS) --def $(FLC_BUILD)/10_final.def --pin-order doc/pin_order \
	    --signoff $(VIEWS_SIGNOFF) --platform $(FLC_PLATFORM) --workdir $(FLC_VIEWS)/work/check \
	    --sta $(STA) --openroad $(OPENROAD) 2>&1 | tee $(FLC_VIEWS)/work/check.log

pin-order: $(FLC_BUILD)/1_floorplan.odb
	@mkdir -p doc/pin_order
	for edge in west east south; do \
	    { echo "# Pin order of the $$edge edge, generated by flow/floorplan.tcl and copied by make pin-order"; \
	      cat $(FLC_BUILD)/pins_$$edge.txt; } > doc/pin_order/$$edge.txt; \
	done
