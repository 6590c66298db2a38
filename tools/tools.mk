# Synthesis, layout and equivalence recipes, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3

FLC_BUILD ?= build/flc
FLC_DESIGN ?= design.json
FLC_MODES := func shift capture bist
FLC_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLC_DESIGN)"))["files"]))' 2>/dev/null)
FLC_FLOW := flow/settings.tcl flow/load.tcl flow/checks.tcl flow/macro_plan.tcl $(wildcard flow/scan_*.tcl)

# Synthesis
$(FLC_BUILD)/rtl.f: $(FLC_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(FLC_DESIGN)"))["files"]))' > $@

$(FLC_BUILD)/synth/flc.v: $(FLC_BUILD)/rtl.f $(FLC_RTL) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(FLC_BUILD)/rtl.f constraints/func.sdc $(FLC_BUILD)/synth > $(FLC_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLC_BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(FLC_BUILD)/synth/synth.log

# Layout stages, each from the one before
$(FLC_BUILD)/1_floorplan.odb: $(FLC_BUILD)/synth/flc.v flow/floorplan.tcl constraints/func.sdc $(FLC_FLOW)
$(FLC_BUILD)/2_tapcell.odb: $(FLC_BUILD)/1_floorplan.odb flow/tapcell.tcl
$(FLC_BUILD)/3_power_grid.odb: $(FLC_BUILD)/2_tapcell.odb flow/power_grid.tcl
$(FLC_BUILD)/4_global_place.odb: $(FLC_BUILD)/3_power_grid.odb flow/global_place.tcl
$(FLC_BUILD)/5_detail_place.odb: $(FLC_BUILD)/4_global_place.odb flow/detail_place.tcl

stage_script = flow/$(shell echo $(1) | sed 's/^[0-9]_//').tcl
$(FLC_BUILD)/%.odb:
	FLC_RESULTS=$(abspath $(FLC_BUILD)) $(LAYPNR) -exit $(call stage_script,$*) > $(FLC_BUILD)/$*.log 2>&1 || { tail -30 $(FLC_BUILD)/$*.log; exit 1; }
	@tail -1 $(FLC_BUILD)/$*.log

# Timing of the placed design in every mode
$(FLC_BUILD)/timing/%.summary: $(FLC_BUILD)/5_detail_place.odb flow/timing_report.tcl constraints/%.sdc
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
$(FLC_BUILD)/equiv/result.txt: $(FLC_BUILD)/4_global_place.odb $(FLC_BUILD)/rtl.f tools/eqcheck.job.in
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
