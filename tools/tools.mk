# Synthesis, layout and equivalence recipes, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3

# The layout tool under a neutral name, for the Makefile's own checks
LAYOUT_TOOL = $(LAYPNR)

FLC_BUILD ?= build/flc
FLC_DESIGN ?= design.json
FLC_MODES := func shift capture bist
FLC_MODE_SDC = $(addprefix constraints/,$(addsuffix .sdc,$(FLC_MODES)))
STAMP_DIR = $(FLC_BUILD)/stamps

# Simulator for the netlist checks of scripts/ (scan shift, four-state, BIST)
export SCAN_SIMULATOR := poppy sim -f {filelist} --top {top} -nospecify --threads 4 --build-threads 4
FLC_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLC_DESIGN)"))["files"]))' 2>/dev/null)
FLC_FLOW := flow/settings.tcl flow/load.tcl flow/checks.tcl flow/macro_plan.tcl $(wildcard flow/scan_*.tcl)

# Synthesis
# The file list is rewritten only when it changes, so a change to the bench's part of the design file
# does not synthesize again.
$(FLC_BUILD)/rtl.f: $(STAMP_DIR)/design.sha
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(FLC_DESIGN)"))["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

STAMP_INPUTS_synth = $(FLC_RTL) constraints/func.sdc tools/synth.tcl
$(FLC_BUILD)/synth/flc.v: $(FLC_BUILD)/rtl.f $(STAMP_DIR)/synth.sha
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(FLC_BUILD)/rtl.f constraints/func.sdc $(FLC_BUILD)/synth > $(FLC_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLC_BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(FLC_BUILD)/synth/synth.log

# Layout stages, each from the one before and from the content stamp of its scripts
STAMP_INPUTS_design = $(FLC_DESIGN)
STAMP_INPUTS_1_floorplan = flow/floorplan.tcl $(FLC_MODE_SDC) $(FLC_FLOW)
STAMP_INPUTS_2_tapcell = flow/tapcell.tcl $(FLC_FLOW)
STAMP_INPUTS_3_power_grid = flow/power_grid.tcl $(FLC_FLOW)
STAMP_INPUTS_4_global_place = flow/global_place.tcl $(FLC_FLOW)
STAMP_INPUTS_5_detail_place = flow/detail_place.tcl $(FLC_MODE_SDC) $(FLC_FLOW)
$(FLC_BUILD)/1_floorplan.odb: $(FLC_BUILD)/synth/flc.v $(STAMP_DIR)/1_floorplan.sha
$(FLC_BUILD)/2_tapcell.odb: $(FLC_BUILD)/1_floorplan.odb $(STAMP_DIR)/2_tapcell.sha
$(FLC_BUILD)/3_power_grid.odb: $(FLC_BUILD)/2_tapcell.odb $(STAMP_DIR)/3_power_grid.sha
$(FLC_BUILD)/4_global_place.odb: $(FLC_BUILD)/3_power_grid.odb $(STAMP_DIR)/4_global_place.sha
$(FLC_BUILD)/5_detail_place.odb: $(FLC_BUILD)/4_global_place.odb $(STAMP_DIR)/5_detail_place.sha

stage_script = flow/$(shell echo $(1) | sed 's/^[0-9]_//').tcl
$(FLC_BUILD)/%.odb:
	FLC_RESULTS=$(abspath $(FLC_BUILD)) $(LAYPNR) -exit $(call stage_script,$*) > $(FLC_BUILD)/$*.log 2>&1 || { tail -30 $(FLC_BUILD)/$*.log; exit 1; }
	@tail -1 $(FLC_BUILD)/$*.log

# Timing of the placed design in every mode
STAMP_INPUTS_timing = flow/timing_report.tcl $(FLC_MODE_SDC)
$(FLC_BUILD)/timing/%.summary: $(FLC_BUILD)/5_detail_place.odb $(STAMP_DIR)/timing.sha
	@mkdir -p $(@D)
	FLC_RESULTS=$(abspath $(FLC_BUILD)) FLC_MODE=$* $(LAYPNR) -exit flow/timing_report.tcl > $(FLC_BUILD)/timing/$*.log 2>&1 || { tail -30 $(FLC_BUILD)/timing/$*.log; exit 1; }
	@cat $@

# Equivalence of the last placed netlist with the RTL
# eqcheck refuses links and inputs in its working folder, so it runs in the real build folder with its
# inputs one folder below.
# eqcheck takes a copy of a clock gate for its source only with paired registers and a clock net shared
# by both, and the scan groups hang each copy from its own group's multiplexer. So the proof takes two
# jobs: the RTL against the netlist with every copy folded into its source (single.v), then that netlist
# against the placed one, register by register, with each gate read as the enable of its flops.
FLC_EQUIV = $(realpath $(FLC_BUILD))/equiv
FLC_EQUIV_LIBS = $(sort $(wildcard $(addprefix /opt/orfs/flow/platforms/asap7/lib/NLDM/, \
    asap7sc7p5t_*_RVT_SS_nldm_2*.lib* asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
    fakeram_256x128.lib fakeram7_64x256.lib fakeram7_128x64.lib)))
FLC_EQUIV_JOB = sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(FLC_EQUIV_LIBS))|' tools/eqcheck.job.in
STAMP_INPUTS_equiv = tools/eqcheck.job.in $(FLC_RTL)
$(FLC_BUILD)/equiv/result.txt: $(FLC_BUILD)/4_global_place.odb $(FLC_BUILD)/rtl.f $(STAMP_DIR)/equiv.sha
	rm -rf $(FLC_BUILD)/equiv && mkdir -p $(FLC_BUILD)/equiv/in
	$(GATESYN) ref --top flc $(addprefix --lib ,$(FLC_EQUIV_LIBS)) \
	    --remove-port scan_out -o $(FLC_EQUIV)/in/ref.v --findings $(FLC_EQUIV)/in/ref.findings \
	    $$(cat $(FLC_BUILD)/rtl.f) > $(FLC_BUILD)/equiv/ref.log 2>&1 || { tail -20 $(FLC_BUILD)/equiv/ref.log; exit 1; }
	cp $(FLC_BUILD)/4_global_place.equiv.v $(FLC_EQUIV)/in/net.v
	cp -r $(FLC_BUILD)/synth/stages $(FLC_EQUIV)/in/stages
	# Fold each gate copy into its source: drop the copy and move its gated net onto the source's.
	$(PYTHON) -c 'import re, sys; \
	    net = open(sys.argv[1]).read(); \
	    copies = [line.split()[1:3] for line in open(sys.argv[2]) if line.startswith("copy ")]; \
	    find = lambda name: re.search(r"^ *\w+ +\\?" + re.escape(name) + r" +\((.*?)\);\n", net, re.M | re.S); \
	    gated = lambda match: re.search(r"\.GCLK\((.*?)\)", match.group(1), re.S).group(1); \
	    pairs = [(find(copy), gated(find(copy)), gated(find(source))) for copy, source in copies]; \
	    net = "".join(net[start:end] for start, end in zip([0] + sorted(m.end() for m, _, _ in pairs), sorted(m.start() for m, _, _ in pairs) + [len(net)])); \
	    net = re.sub(r"\(([^()]*)\)", lambda m: "(" + dict((c, s) for _, c, s in pairs).get(m.group(1), m.group(1)) + ")", net); \
	    left = [c for _, c, _ in pairs if net.count(c) != 1]; \
	    sys.exit("fold: nets still in use: " + " ".join(left)) if left else sys.stdout.write(net); \
	    sys.stderr.write("fold: %d gate copies\n" % len(pairs))' \
	    $(FLC_EQUIV)/in/net.v $(FLC_BUILD)/gate_copies.txt > $(FLC_EQUIV)/in/single.v
	# An x in the reference (a read past the end of a vector, say) may take any value in the netlist.
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(FLC_EQUIV)/in/ref.findings && echo dont_care || echo free); \
	$(FLC_EQUIV_JOB) -e 's|@JOB@|single|' -e 's|@GOLDEN@|ref.v|' -e 's|@CANDIDATE@|single.v|' \
	    -e "s|@CLAIM@|mode: replace\ngolden_x: $$golden_x\nhints: ['in/stages']|" > $(FLC_EQUIV)/single.yaml
	$(FLC_EQUIV_JOB) -e 's|@JOB@|copies|' -e 's|@GOLDEN@|single.v|' -e 's|@CANDIDATE@|net.v|' \
	    -e 's|@CLAIM@|mode: strict\nregisters: paired\nclock_gates: as_enables|' > $(FLC_EQUIV)/copies.yaml
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(FLC_EQUIV)/in/ref.findings || true
	cd $(FLC_EQUIV); for job in single copies; do \
	    status=0; $(EQCHECK) --config $$job.yaml > $$job.log 2>&1 || status=$$?; echo "$$job: eqcheck exit $$status" >> result.txt; \
	    tail -3 $$job.log; done
	@cat $(FLC_EQUIV)/result.txt
	@test "$$(grep -c ': eqcheck exit 0$$' $(FLC_EQUIV)/result.txt)" = 2

comma := ,

.PHONY: synth floorplan global-place detail-place timing-report equiv floorplan-check
synth: $(FLC_BUILD)/synth/flc.v
floorplan: $(FLC_BUILD)/3_power_grid.odb
global-place: $(FLC_BUILD)/4_global_place.odb
detail-place: $(FLC_BUILD)/5_detail_place.odb
timing-report: $(addprefix $(FLC_BUILD)/timing/,$(addsuffix .summary,$(FLC_MODES)))
equiv: $(FLC_BUILD)/equiv/result.txt
floorplan-check: $(FLC_BUILD)/5_detail_place.odb
	FLC_RESULTS=$(abspath $(FLC_BUILD)) $(LAYPNR) -exit scripts/check_floorplan.tcl

# Clock tree, routing, ECO and hand-off

FLC_PLATFORM ?= /opt/orfs/flow/platforms/asap7

# Stages after placement, each from the one before, run by the generic %.odb recipe
# stage_script strips one digit; 10_final has its own recipe below.
STAMP_INPUTS_6_cts = flow/cts.tcl tools/cts_hook.tcl $(FLC_MODE_SDC) $(FLC_FLOW)
STAMP_INPUTS_7_global_route = flow/global_route.tcl $(FLC_FLOW)
STAMP_INPUTS_8_detail_route = flow/detail_route.tcl $(FLC_FLOW)
STAMP_INPUTS_9_eco = flow/eco.tcl $(FLC_MODE_SDC) $(FLC_FLOW)
STAMP_INPUTS_10_final = flow/finish.tcl $(FLC_MODE_SDC) $(FLC_FLOW)
$(FLC_BUILD)/6_cts.odb: $(FLC_BUILD)/5_detail_place.odb $(STAMP_DIR)/6_cts.sha
$(FLC_BUILD)/7_global_route.odb: $(FLC_BUILD)/6_cts.odb $(STAMP_DIR)/7_global_route.sha
$(FLC_BUILD)/8_detail_route.odb: $(FLC_BUILD)/7_global_route.odb $(STAMP_DIR)/8_detail_route.sha
$(FLC_BUILD)/9_eco.odb: $(FLC_BUILD)/8_detail_route.odb $(STAMP_DIR)/9_eco.sha

# Final database, netlists, SPEF, SDC by mode and LEF abstract
# FLC_FINAL_FROM names the stage that the final database is written from, the timing ECO.
FLC_FINAL_FROM ?= 9_eco
$(FLC_BUILD)/10_final.odb: $(FLC_BUILD)/$(FLC_FINAL_FROM).odb $(STAMP_DIR)/10_final.sha
	FLC_RESULTS=$(abspath $(FLC_BUILD)) FLC_FINAL_FROM=$(FLC_FINAL_FROM) $(LAYPNR) -exit flow/finish.tcl > $(FLC_BUILD)/10_final.log 2>&1 \
	    || { tail -30 $(FLC_BUILD)/10_final.log; exit 1; }

# Liberty views, one session a corner
$(FLC_BUILD)/10_final_%.lib: $(FLC_BUILD)/10_final.odb
	FLC_RESULTS=$(abspath $(FLC_BUILD)) FLC_VIEW_CORNER=$* $(LAYPNR) -exit flow/finish.tcl > $(FLC_BUILD)/10_final_$*.log 2>&1 \
	    || { tail -30 $(FLC_BUILD)/10_final_$*.log; exit 1; }

# GDS with the kit's cell layouts; the SRAMs have none and stay empty
FLC_GDS_LEFS := $(FLC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLC_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLC_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLC_PLATFORM)/lef/fakeram_256x128.lef $(FLC_PLATFORM)/lef/fakeram7_64x256.lef $(FLC_PLATFORM)/lef/fakeram7_128x64.lef
$(FLC_BUILD)/10_final.gds: $(FLC_BUILD)/10_final.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(FLC_BUILD)/10_final.def --tech $(FLC_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(FLC_GDS_LEFS)) \
	    --gds $(FLC_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds --gds $(FLC_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	    --abstract 'fakeram*' --top flc --output $@

# Congestion picture: the global route's report drawn over the placed cells
$(FLC_BUILD)/7_global_route.png: $(FLC_BUILD)/7_global_route.odb scripts/finish_picture.py
	$(PYTHON) scripts/finish_picture.py $(FLC_BUILD)/7_global_route.def --tech $(FLC_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(FLC_GDS_LEFS)) --layers $(FLC_PLATFORM)/KLayout/asap7.lyp --show 19 --show 235 \
	    --markers $(FLC_BUILD)/7_global_route.congestion.rpt --width 800 --output $@

# Layout picture for the README, metals M4 to M7
$(FLC_BUILD)/flc.png: $(FLC_BUILD)/10_final.gds scripts/finish_picture.py
	$(PYTHON) scripts/finish_picture.py $< --layers $(FLC_PLATFORM)/KLayout/asap7.lyp \
	    --show 40 --show 50 --show 60 --show 70 --width 800 --output $@

# Shift stagger at every flop on the extracted final layout, one corner a run (SS or FF)
OPENROAD ?= openroad
FLC_LIBS_SS = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort $(wildcard \
    $(FLC_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
    $(addprefix $(FLC_PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_128x64.lib)
FLC_LIBS_FF = $(subst _SS_,_FF_,$(FLC_LIBS_SS))
$(FLC_BUILD)/10_final.stagger_%.txt: $(FLC_BUILD)/10_final.odb scripts/scan_stagger.tcl constraints/shift.sdc
	SCAN_CORNER=$* SCAN_LEF="$(FLC_GDS_LEFS)" SCAN_LIBERTY="$(FLC_LIBS_$*)" SCAN_DEF=$(FLC_BUILD)/10_final.def \
	    SCAN_SDC=constraints/shift.sdc SCAN_SPEF=$(FLC_BUILD)/10_final.spef \
	    $(OPENROAD) -exit scripts/scan_stagger.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@tail -2 $@

# Hand-off views, each session reading the final layout (flow/views.tcl)
# OpenROAD extracts the parasitics from the DEF, because sign-off's extraction is OpenROAD's and the layout
# tool's own gave 17% more wire capacitance. The views' SDC and Liberty are timed on that SPEF.
FLC_VIEWS ?= $(FLC_BUILD)/views
FLC_VIEW_LIBERTY = $(foreach mode,func shift capture,$(foreach corner,ss ff,$(FLC_VIEWS)/flc_$(mode)_$(corner).lib))
FLC_VIEW_SDC = $(foreach mode,$(FLC_MODES),$(FLC_VIEWS)/flc.$(mode).sdc)
FLC_VIEW_RUN = FLC_RESULTS=$(abspath $(FLC_BUILD)) FLC_VIEWS=$(abspath $(FLC_VIEWS))
STAMP_INPUTS_views = flow/views.tcl $(FLC_MODE_SDC) $(FLC_FLOW)

$(FLC_VIEWS)/flc.spef: $(FLC_BUILD)/10_final.odb $(STAMP_DIR)/views.sha
	@mkdir -p $(FLC_VIEWS)/work
	$(FLC_VIEW_RUN) FLC_VIEW=spef $(OPENROAD) -exit flow/views.tcl > $(FLC_VIEWS)/work/spef.log 2>&1 \
	    || { tail -30 $(FLC_VIEWS)/work/spef.log; exit 1; }

$(FLC_VIEWS)/flc.%.sdc: $(FLC_VIEWS)/flc.spef
	$(FLC_VIEW_RUN) FLC_VIEW=sdc FLC_VIEW_MODE=$* $(LAYPNR) -exit flow/views.tcl > $(FLC_VIEWS)/work/sdc_$*.log 2>&1 \
	    || { tail -30 $(FLC_VIEWS)/work/sdc_$*.log; exit 1; }

# Liberty, one session a mode and corner: flc_MODE_CORNER.lib
$(FLC_VIEWS)/flc_%.lib: $(FLC_VIEW_SDC)
	$(FLC_VIEW_RUN) FLC_VIEW=liberty FLC_VIEW_MODE=$(word 1,$(subst _, ,$*)) FLC_VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(LAYPNR) -exit flow/views.tcl > $(FLC_VIEWS)/work/liberty_$*.log 2>&1 || { tail -30 $(FLC_VIEWS)/work/liberty_$*.log; exit 1; }

$(FLC_VIEWS)/flc.lef: $(FLC_BUILD)/10_final.odb $(STAMP_DIR)/views.sha scripts/lef_supply_pins.py scripts/bump_sources.py
	@mkdir -p $(FLC_VIEWS)/work
	$(FLC_VIEW_RUN) FLC_VIEW=lef $(LAYPNR) -exit flow/views.tcl > $(FLC_VIEWS)/work/lef.log 2>&1 \
	    || { tail -30 $(FLC_VIEWS)/work/lef.log; exit 1; }
	$(PYTHON) scripts/lef_supply_pins.py $(FLC_VIEWS)/work/flc.lef $@

.PHONY: cts global-route detail-route eco handoff
cts: $(FLC_BUILD)/6_cts.odb
global-route: $(FLC_BUILD)/7_global_route.odb $(FLC_BUILD)/7_global_route.png
detail-route: $(FLC_BUILD)/8_detail_route.odb
eco: $(FLC_BUILD)/9_eco.odb
handoff: $(FLC_BUILD)/10_final.gds $(FLC_BUILD)/10_final_ss.lib $(FLC_BUILD)/10_final_ff.lib $(FLC_BUILD)/flc.png \
    $(FLC_BUILD)/10_final.stagger_SS.txt $(FLC_BUILD)/10_final.stagger_FF.txt
