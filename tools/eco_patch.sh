#!/bin/bash
# Functional patch of the release layout: eco_patch.sh RELEASE_SYNTH ECO_SYNTH LAYOUT_NETLIST OUT_DIR [HINTS]
# scripts/eco_cones.py finds the changed endpoints by simulation. eqcheck then proves the release netlist with
# the patch equal to the ECO netlist, register by register; each difference it reports becomes a pattern of
# the next round, until the proof passes.
set -eo pipefail
release=$1 eco=$2 layout=$3 out=$4 hints=${5:-}
platform=/opt/orfs/flow/platforms/asap7
# The proof's witnesses vary from run to run, and so does the number of rounds: 9, 13 and 14 in earlier
# builds with the same final patch, and more than 16 in a build of 2026-12-24, which also ended in another
# patch (1,664 cells against 1,677). HINTS (eco/eco_patch_hints.json) holds the patterns of the search that
# built the signed-off layout: the first round starts from them and gives that patch again. The patterns
# of every round go to OUT_DIR/hints.json, which make eco-patch-hints copies to HINTS.
rounds=${ECO_ROUNDS:-40}

libs=()
for vt in RVT LVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)")
    done
done
macros=(fakeram_256x128 fakeram7_64x256 fakeram7_128x64)
lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
for macro in "${macros[@]}"; do lefs+=($platform/lef/$macro.lef); done

# eqcheck refuses links and inputs in its working folder
rm -rf "$out" && mkdir -p "$out/proof/in"
out=$(realpath "$out")
cp "$eco" "$out/proof/in/eco.v"
liberty=$(for file in "${libs[@]}"; do printf "'%s', " "$file"; done; for macro in "${macros[@]}"; do printf "'%s', " "$platform/lib/NLDM/$macro.lib"; done)
cat > "$out/proof/job.yaml" <<JOB
input_paths: ['in/patched.v', 'in/eco.v']
verilog_design1_top: 'flc'
verilog_design2_top: 'flc'
liberty_files: [${liberty%, }]
registers: paired
clock: ['core_clk', 'apb_clk', 'shift_clk0', 'shift_clk1', 'shift_clk2', 'shift_clk3']
constants: {scan_en: 0}
control_rule: off
max_reported_differences: 2000
report_json: report.json
budget_wall_s: 900
threads: 4
JOB

witnesses=()
if [ -n "$hints" ]; then
    python3 scripts/eco_patch_hints.py split "$hints" --patterns "$out/hint_patterns.json" --distrust "$out/hint_distrust.json"
    witnesses+=("$out/hint_patterns.json")
fi
for round in $(seq 1 "$rounds"); do
    python3 scripts/eco_cones.py --release "$release" --eco "$eco" --layout "$layout" \
        $(printf -- "--lef %s " "${lefs[@]}") $(printf -- "--liberty %s " "${libs[@]}") \
        ${witnesses[@]/#/--witness=} \
        --out "$out/patch.json" --tcl "$out/patch.tcl" --patched "$out/proof/in/patched.v" | tee "$out/round_$round.log"
    status=0
    (cd "$out/proof" && eqcheck --config job.yaml > "../proof_$round.log" 2>&1) || status=$?
    tail -4 "$out/proof_$round.log" | tee -a "$out/round_$round.log"
    if [ $status -eq 0 ]; then
        echo "eco_patch: round $round: the patched release netlist equals the ECO netlist"
        python3 scripts/eco_patch_hints.py merge --out "$out/hints.json" --search tools/eco_patch.sh \
            --target eco-patch-hints --patterns "${witnesses[@]}"
        if [ -n "$hints" ] && [ "$round" -gt 1 ]; then
            echo "eco_patch: the hints of $hints did not give a proved patch in the first round, so this patch"
            echo "eco_patch: can differ from run to run and from the signed-off layout's (make eco-patch-hints renews them)"
        elif [ -n "$hints" ]; then
            echo "eco_patch: the hints of $hints gave the patch in the first round"
        fi
        exit 0
    fi
    if [ $status -ne 1 ]; then
        echo "eco_patch: FAIL round $round: the proof gave no answer (exit $status)"
        exit 1
    fi
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
# A witness names ports and macro outputs; the register values of an incomplete one are in the diagnosis.
leaves = {entry["golden"]: entry.get("leaves", {}) for entry in report.get("diagnosis", {}).get("failing", [])}
witnesses = []
for difference in report["comparison"]["differences"]:
    witness = dict(difference["witness"])
    witness.update(leaves.get(difference["golden"], {}))
    witnesses.append(witness)
json.dump(witnesses, open(sys.argv[2], "w"))
print("eco_patch: %d differences reported" % len(report["comparison"]["differences"]))' \
        "$out/proof/report.json" "$out/witness_$round.json"
    witnesses+=("$out/witness_$round.json")
done
echo "eco_patch: FAIL no equal patch after $rounds rounds"
exit 1
