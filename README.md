# Thomsonite-FLC: flush coalescer

The flush coalescer is the only path by which dirty pages of a CXL memory
expander's DRAM cache reach NAND. It takes dirty-page and invalidate events
from the cache's tag pipeline, keeps them in 512 open buckets (one per target
die and block, sorted by page), sends a full or aged bucket to the flash
back-end as one 64 KiB program-unit descriptor, and when the back-end reports
completion tells the cache which pages are clean, which stay dirty, which were
dropped and which must be queued again. It is one flat block, `flc`, in ASAP7
at 900 MHz, with 11 SRAM macros, APB registers, memory BIST and scan on four
staggered shift clocks.

![Floorplan of release 1.2's final layout: the eleven SRAMs, cells coloured by unit, pins by edge](runs/layout_1_2.png)

The picture is drawn by `scripts/layout_pictures.py` from release 1.2's
final layout (run 13, `runs/layout_1_2.png`; its routed wiring is
`runs/routed_1_2.png` and its routing use per tile `runs/routing_use_1_2.png`).
Release 1.1's pictures of runs 09 and 10 are `runs/layout_1_1.png`,
`runs/routed_1_1.png` and `runs/routing_use_1_1.png`, and release 1.0's of
run 08 `runs/layout.png`, `runs/routed.png`, `runs/routing_use.png` and the
drop maps of both workloads (`runs/ir_*.png`).

## Targets and results

Three releases are signed off. Release 1.2 (run 13, layout at commit
b16ee3c) is the functional ECO of release 1.1 that keeps the requirement's
rates for every pattern judged, runs of one key included: `SIGNOFF PASS
flc-eco2` with `--release` (30 passed, `record` among them), every goal met (section Release 1.2).
Release 1.0 is the layout of run 08 (commit 8ede64c),
rebuilt in run 09 and signed off again with `--release`. Release 1.1 is its
functional ECO, made on release 1.0's routed database so that keys of one
directory set keep one event per two cycles (below and
`doc/release_1_1.rst`). Run 09 built both in one working copy at commit
d0ade3e, from an empty build folder: `SIGNOFF PASS flc` (29 passed, with
`--release`) and `SIGNOFF PASS flc-eco` (30 passed, with `--release`), the
shift workload's power and IR passing for both layouts, and every own check
passing on both. Run 10 ran `make signoff` as one target in a fresh clone
of commit a74cebd with an empty build folder: both releases built from the
RTL (the same DEFs as run 09) and signed off with `--release` (`SIGNOFF
PASS flc`, 28 passed, and `SIGNOFF PASS flc-eco`, 29 passed; `lock` was not
applicable there, with no `../shared` beside the clone, and passed on its
own in the working copy), the shift workload, every own check and both sets
of views passing, exit 0 in 144 minutes (`runs/10_make_signoff_fresh_clone.rst`).
Every figure in the release 1.0 and 1.1 columns below is the same in runs 09 and 10.

Run 12 rebuilt all three layouts from an empty build folder on a new machine.
There release 1.1's patch search ended on another patch, equal to the
resynthesized netlist as the proof requires (1,664 cells in round 29, against
1,677 in runs 09 and 10), and release 1.1's stage stopped at its global route
(-33.9 ps). The stage now repairs setup on the global routes where a mode
misses (commit 0c2bf79), so release 1.1 as built at the current commit is
another layout than the one signed off at d0ade3e. Run 12 signed it off
again: `SIGNOFF PASS flc-eco` (30 passed, with `--release`) after its slack
figures were recorded again (+46.6 ps setup, +10.8 ps hold), and every own
check passes on it (utilization 56.2%), as do the shift workload's power
and IR (11.6 mW); its views were not built again. Release
1.0's layout, rebuilt in run 12 by the same flow, gave `SIGNOFF FAIL flc`
with `--release`: 27 checks passed, `record` among them (its figures within
2% of run 07's), and `drc` and `lvs` could not run, because `make
eco2-layout` builds release 1.0 only to its final database and not its GDS
(`runs/signoff/run12_flc.txt`). After `make handoff` built the GDS, `--only drc,lvs` passed both; no whole
`--release` run followed until run 14.

Run 14 ran `make signoff` as one target in a fresh clone of commit 693fe45,
with an empty build folder and `../shared` beside it, on the machine of run
13 (`runs/14_make_signoff_three_releases.rst`). The patch searches of both
ECOs now start from committed hints (`tools/README.rst`, section Committed
hints), so the clone built the working copy's three layouts again, DEF for
DEF byte for byte: release 1.0's and release 1.1's as built in run 12 and
signed off, and release 1.2's of run 13. Release 1.0's sign-off figures equal
run 10's to the last digit. All three sign-off runs passed with `--release`
and `lock`: `SIGNOFF PASS flc` (29 passed), `SIGNOFF PASS flc-eco` (30) and
`SIGNOFF PASS flc-eco2` (30), with setup/hold of +21.3/+12.4, +46.6/+10.8 and
+15.7/+4.9 ps; both frozen-exception checks, the shift workload's power and
IR of all three layouts, and all 21 read-back checks of each release's views
passed, as did every own check but one: release 1.2's floorplan check
(utilization 57.6%, open). So the target exited non-zero, after 263 minutes
(1,146 minutes of processor time; `runs/signoff/run14_make_signoff.txt`).
SRAM timing and power rest on typical-only or run-time views of the kit's
SRAMs, so those figures are estimates.

Run 15 tried to bring release 1.2 into the utilization band without changing
its RTL (`runs/15_release_1_2_area_recovery.rst`). Synthesis gives release
1.2's RTL 494 um2 more than release 1.1's, a point of the frozen core, so
even a patch that cost no more than that would leave about 57.2%. Removing
hold and repair buffers with slack to spare and downsizing cells on the
ECO's placement (`flow/area_recovery.tcl`, off unless
`FLC_ECO2_AREA_RECOVERY` is set) gave 57.1% at most with setup held, and both
trials then stopped on an overflowed route. Release 1.2 is built without it,
and the utilization stays open.

| Target | Specification | Release 1.0 (run 08, commit 8ede64c) | Release 1.1 (run 09, commit d0ade3e) | Release 1.2 (run 13, layout at commit b16ee3c) | Status |
|---|---|---|---|---|---|
| Core clock | 900 MHz at SS, every mode | setup slack +21.3 ps (capture, SS), +35.0 ps in func | +19.4 ps (capture and func, SS) | +15.7 ps (capture, SS; func and bist +40.9), sign-off of run 13 | met in all three, estimate |
| Hold | 8 ps uncertainty, SS and FF, every mode | +12.4 ps (FF) | +7.8 ps (FF) | +4.9 ps (FF) | met in all three |
| Port budgets | 40% west, 55% east, 45% APB | sign-off `sdc` and `constrained` passed | passed | sign-off `sdc` and `constrained` passed | met |
| Throughput, same bucket | one event per cycle | 1.000 cycles per event | 1.000 | 1.000 | met |
| Across buckets, one key a directory set | one event per two cycles | 1.957 (release bench); 2.000 (release 1.1 bench on release 1.0 RTL) | 2.000 | 2.000 | met |
| Across buckets, two keys of one set in turn | one event per two cycles | 3.851 (release bench); 4.000 (release 1.1 bench) | 2.000 | 2.000 | 1.0 open (`signoff/pending`), 1.1 and 1.2 met |
| Across buckets, three keys of one set in turn | one event per two cycles | 4.000 (release 1.1 bench) | 2.000 | 2.000 | 1.0 open, 1.1 and 1.2 met |
| Across buckets, four keys of one set in turn | one event per two cycles | 4.000 (release 1.1 bench) | 2.000 | 2.000 | 1.0 open, 1.1 and 1.2 met |
| Across buckets, fills in consecutive slots | one event per two cycles | not measured | 2.125 to 2.188 when two to four keys fill together (bench, design review E7) | 2.000 for two, three and four keys of one set and 2, 4 and 16 keys of different sets from empty buckets (sign-off goals) | open in 1.0 and 1.1 (`signoff/pending`), met in 1.2 |
| Stripes | at most one per 16 insertions | 501 stripes for 8,000 dirty events in the stress window (one per 16.0), counted by `make access-count` | 501 for 8,000 in its stress window (run 10, `make eco-reports`) | 496 stripes in its stress window, which now holds sixteen keys in plain round robin from empty buckets, sixteen descriptors back to back every 512 cycles; 528 for 8,679 insertions over the busy phase, checked by the bench (run 13) | met |
| Runs of r events of one key in turn with another key | 2 + (r-1) cycles a run: 3, 4, 5 | 6, 6, 8 (same set), 4, 4, 6 (other set), release 1.2 bench | 4, 6, 6 and 4, 4, 6 | 3, 4, 5 and 3, 4, 5 (sign-off goals, run 13) | met in 1.2; open in 1.0 and 1.1 (`signoff/pending`) |
| Utilization | 56% at RTL freeze | 55.6%, core 268.92 x 179.28 um | 56.2% placed (own check) | 57.6% placed (own check fails: 56% with 1% either way; run 13); synthesis puts release 1.2's RTL a point over release 1.1's, and area recovery on its placement reached 57.1% and then overflowed the route (run 15, not used) | 1.0 and 1.1 met, 1.2 open (`signoff/pending`) |
| Die area goal | at most 50,167 um2 | 50,167 um2 (273.24 x 183.60 um, 1.49:1) | 50,167 um2, outline frozen | 50,167 um2, outline frozen | met |
| Size | about 50,000 placed instances | 65,879 synthesized cells, 76,154 placed cells; the 48 in-flight entries take 32,374 | 65,616 synthesized, 75,918 placed | 69,305 synthesized, 69,073 in sign-off's count (buffers and ties aside), 80,791 in the final netlist by the own SLVT check | over: entries at the minimum of 48 |
| SLVT | at most 28% of cells | 0% | 0% | 0% | met (own check) |
| Scan | 32 chains, 8 per group, lengths within 2% | 32 chains of 508 to 509 flops, 0.20% | the same chains, 0.20% | 32 chains of 532 to 542 flops, 1.88% (run 13) | met (own check) |
| Shift stagger | within 100 ps of 1.25 ns at the flops | 45.1 ps at SS, 28.1 ps at FF | 44.2 ps at SS, 28.7 ps at FF | 67.3 ps at SS, 33.1 ps at FF | met (own check) |
| Static IR, functional stress window | under 3% at 1.25x power (2.4% at the workload) | 1.56% VDD, 1.43% VSS at 31.1 mW | 1.57% VDD, 1.45% VSS at 31.0 mW | 1.55% VDD, 1.45% VSS at 32.2 mW (run 13, window with the stripe bursts) | met, estimate |
| Power, same-bucket phase | recorded beside the stress window | 23.9 mW (96.7 to 1,236.5 ns, `flc-same-bucket`, run 09 by hand and run 10 by `make same-bucket`) | 23.8 mW (the same phase, `make eco-same-bucket`, run 10) | 29.7 mW (the same phase, `make eco2-same-bucket`, run 13) | below the stress window in all three, which sign-off's IR covers |
| Static IR, shift | as above | 0.78% VDD, 1.08% VSS at 11.6 mW (sign-off); 0.68% and 0.93% by the own script | 0.78% VDD, 1.08% VSS at 11.6 mW (sign-off, `flc-eco-shift`); 0.67% and 0.92% by the own script | 0.80% VDD, 1.11% VSS at 12.4 mW (sign-off, `flc-eco2-shift`, run 13); 0.69% and 0.94% by the own script | met, estimate |
| SRAM power | 2.0, 1.6, 0.8 mW accessed every cycle, 0.05 mW idle in shift | generated views give exactly these; 0.051 mW a macro in shift | the same views | the same views | met |
| SRAM clock lead | about 60 ps ahead of the group's flops | 63.5 ps for one in-flight SRAM, 42 to 46 ps for the other and the directory, -39 to +34 ps for the bucket SRAMs (SS) | clock tree frozen from 1.0 | clock tree frozen from 1.1; the new flops hang on existing leaves or on 141 copies of leaf drivers | not met; no path needs it |
| Hold buffers | under 8% of cell area | 1.62% | 1.63% | 1.83% | met (own check) |
| DRC, LVS | no class of error beyond a stock block's | passed, with the SRAM cells empty in the GDS | passed, the same | passed, the same | met |
| Scan shift and BIST on the final netlist | pass | 32 chains, 16,273 flops, 1,022 shifts, 0 errors; BIST passes clean and fails on each of three stuck-at faults | the same figures on the ECO netlist | 32 chains, 17,109 flops, 1,088 shifts, 0 errors; BIST passes clean and fails on each of three stuck-at faults (run 13) | met (own check) |
| Four-state check | no unknown at outputs after reset | 0 unknown of 14,014 samples, RTL and netlist | 0 of 14,014, patched RTL and ECO netlist | 0 of 14,014, patched RTL and ECO netlist | met (own check) |
| Bench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 100% and 100%; 28 of 30 and 19 of 20 | 12 runs pass (patched bench); 100% and 100%; 28 of 30 and 19 of 20 | 12 runs pass (release 1.2 bench with the write-back cases); 100% of 1,115 lines and 544 branches; 28 of 30 and 20 of 20 (run 13) | met |
| Hand-off views | every view built and read back | GDS, LEF, Liberty (func, shift, capture at SS and FF), netlists, SPEF, SDC per mode, scan description; 21 read-back checks pass, SDC slack within 0.74 ps of sign-off | the same views from the ECO layout in `build/eco/views` (`make eco-views`); 21 read-back checks pass, SDC slack within 0.16 ps of sign-off | the same views in `build/eco2/views` (`make views`); 21 read-back checks pass, SDC slack within 1.6 ps of sign-off (run 13) | met |

## Release 1.2

Release 1.2 is the functional ECO of release 1.1 that closes design review
E7 and E4 (`doc/release_1_2.rst`; review findings G1 to G12 and H1 to H11 in
`doc/design_review.rst`). Buckets that fill in consecutive slots no longer
freeze the pipeline: the snapshot register is freed at the hand-over and
descriptors are sent from the in-flight store's record SRAMs through a send
queue with one place per entry and three beat registers. An event of the
same key may follow an event that stage 2 may keep, and waits in a follower
register if it is kept. The bucket pipeline has no two-cycle slots any more:
a new key's event enters in any cycle behind an empty stage 2, and the
pending write-back goes to the directory and the bucket store in the first
cycle in which neither is read, so a run of r events of one key takes r + 1
cycles. Its RTL and bench are the patches `eco/rtl2.patch` and
`eco/tb2.patch`, applied after release 1.1's (`make eco2-sources`, copy in
`build/eco2/src`). Its records are run 11 (send queue and follower:
`runs/11_release_1_2_rtl.rst`), run 12 (first layout:
`runs/12_release_1_2_layout.rst`) and run 13 (without the slots, layout and
sign-off: `runs/13_release_1_2_without_slots.rst`).

| Pattern (release 1.2 bench; release 1.2 figures from sign-off's goals of run 13) | Limit | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| one key a set; two to four keys of one set, fills spread | 2 | 2.000; 4.000 | 2.000 | 2.000 |
| two, three, four keys of one set from empty buckets | 2 | 4.062, 4.083, 4.094 | 2.125, 2.167, 2.188 | 2.000 |
| 2, 4, 16 keys of different sets from empty buckets | 2 | 2.125, 2.188, 2.234 | 2.125, 2.188, 2.234 | 2.000 |
| runs of 2, same set / other set (cycles a run) | 3 | 6 / 4 | 4 / 4 | 3 / 3 |
| runs of 3 | 4 | 6 / 4 | 6 / 4 | 4 / 4 |
| runs of 4 | 5 | 8 / 6 | 6 / 6 | 5 / 5 |
| same bucket (cycles per event) | 1 | 1.000 | 1.000 | 1.000 |
| stripes per insertion | at most 1/16 | met | met | met (64 for 1,057 with sixteen keys; 528 for 8,679 over the busy phase) |

The release 1.0 and 1.1 figures are the release 1.2 bench on each release's
RTL (run 11).

- Layout (run 13, layout at commit b16ee3c): `make eco2-layout`
  resynthesizes the patched copy, proves the patch against the netlist of
  release 1.1's layout (14,823 cells, 847 of them flops, for 3,772 changed
  register and macro inputs; round 13), places it with every unchanged cell
  locked, stitches the new flops into their groups' chains (532 to 542 flops,
  1.88%), hangs them on clock leaves within 3 um of the leaves' sinks or on
  141 copies of nearby leaf drivers, and repairs setup from release 1.1's
  sign-off parasitics. The incremental route of the 25,444 nets whose pins
  changed overflowed (75 gcell edges over capacity;
  `runs/eco2_run13_incremental_route_congestion.png`), so the stage fell
  back to the full route, which passed on its first try. After routing, 45
  leaf copies that the spreading had moved more than 10 um from their flops
  go back to them, and the layout is repaired twice. The stage's own figures:
  17,348 cells added, 12,506 removed, 10 renamed, 485 resized, 535 moved;
  82,653 nets routed, 41,183 with other wires than in release 1.1; setup
  +13.7 ps (capture, SS) and hold +6.2 ps (FF) after routing.
- Sign-off: `signoff/flc_eco2.toml` (`flc-eco2`) with the locked limits,
  `files.synth` from the resynthesized copy, a `[frozen]` table against
  release 1.1's layout (`signoff/flc_eco2_frozen.toml`, generated by
  `scripts/eco_frozen_except.py`), and goals on every across-bucket pattern,
  every run length and one bucket. Run 13, final build, with `--release`: `SIGNOFF PASS flc-eco2`, 30 passed (56 minutes), every goal met, setup +15.7 ps (capture, SS), hold +4.9 ps (FF), 32.2 mW in the stress window, drop 1.55% VDD and 1.45% VSS; sign-off counts 17,358 cells added, 12,516 removed, 485 resized, 535 moved and 55,421 nets rerouted (`runs/signoff/run13_flc_eco2.txt`). Two earlier builds of run 13 failed `clocks` (a leaf copy 69 um from its flop) and `electrical` (two scan enable pins at 0.323 ns), which the stage now repairs.
- Own checks on the ECO layout and netlist (`make eco2-own-checks`): chains,
  stagger, hold buffers, SLVT, shift IR, scan shift through every chain,
  BIST and the four-state check pass; the floorplan check fails on
  utilization (57.6% against 56% with 1% either way).
- Shift workload, same-bucket phase and views: `flc-eco2-shift` power and IR pass (12.4 mW, drop 0.80% VDD and 1.11% VSS); same-bucket phase 29.7 mW against 32.2 mW in the stress window; `make views-check` (release 1.2's views) passes all 21 read-back checks, each mode's SDC within 1.6 ps of sign-off.
- Open (`signoff/pending`): utilization 57.6% (row release-1.2-utilization;
  run 15 tried area recovery on the ECO's placement, which reached 57.1% at
  most with setup held and then overflowed the route, so it is not used,
  `runs/15_release_1_2_area_recovery.rst`);
  the incremental route failed and every signal net was routed again (row
  release-1.2-incremental-route). The stress window now holds the stripe
  bursts, but completions wait longer in it (`cpl_valid` high in 67.7% of
  its cycles against 24.8% before), as each burst's descriptor reads delay
  the notice walks (design review G9). Hold inside the block is +4.9 ps at
  FF, thin against the 4 to 6 ps that flat timing at a top has been seen to
  lose (`doc/integration.rst`).
- Repeatable builds: the patch searches of releases 1.1 and 1.2 start from
  committed hints (`eco/eco_patch_hints.json`, `eco/eco2_patch_hints.json`),
  because the proof's counterexamples change from run to run and two builds
  of run 13 had proved patches of 14,831 and 14,823 cells. With them, run 14
  built all three layouts in a fresh clone byte for byte as signed off.
- `make signoff` from a fresh clone (run 14, commit 693fe45): all three
  releases rebuilt and signed off with `--release`, every own check passing
  but release 1.2's floorplan check, 263 minutes
  (`runs/14_make_signoff_three_releases.rst`).

## Release 1.1

Release 1.1 is the functional ECO of release 1.0 that closes design review
F1: keys of one directory set sent in turn took two slots an event, because
stage 1 held a new key while another key of its set was at stages 3 and 4.
Release 1.1 drops that rule and gives stage 2 a way bypass from stages 4
and 5, with a one-slot keep where an eviction would race the way ahead
(`doc/release_1_1.rst`; review findings E1 to E8 in `doc/design_review.rst`).
No flop is added. Its run is run 09 and its commit d0ade3e
(`runs/09_release_1_1_eco.rst`).

- Sources: the RTL and bench changes are patches in `eco/`, applied by
  `make eco-sources` to a copy in `build/eco/src`. The locked release
  sources stay as they are. The patched bench judges the worst of four
  across-bucket patterns (one key a set, two, three and four keys of one set
  in turn), at steady state, and fails above 2.0.
- Layout: `make eco-layout` resynthesizes the copy, finds and proves the
  patch, and runs `flow/eco_functional.tcl` on `build/flc/10_final.odb`: 1,677
  cells copied in for 1,094 changed register and macro inputs, 2,090 cells
  swept, new cells placed with every unchanged cell locked, setup repaired on
  the placement without moving cells, every signal net routed again, fill,
  DEF, GDS and netlist in `build/eco`. Sign-off's `[frozen]` check against
  release 1.0's layout: ports, pins, pin order, outline and clock tree
  unchanged; placement unchanged except the 2,090 removed cells and 115 cells
  that repair resized and legalisation moved, all named in
  `signoff/flc_eco_frozen.toml` (generated by `scripts/eco_frozen_except.py`,
  whose `--check` in `make eco-signoff` fails on any difference). Sign-off
  counts 1,854 cells added, 4,436 resized and 31,237 nets routed again.
- Sign-off: `signoff/flc_eco.toml` (`flc-eco`) with the locked limits,
  `files.synth` from the resynthesized copy, the design from the patched
  copy, and goals of at most 2.0 cycles per event on every across-bucket
  pattern and 1.0 in one bucket; `signoff/flc_eco_shift.toml` for the shift
  workload. `make eco-signoff` runs both, the own checks on the ECO layout and
  netlist, and the views' read-back; `make eco-views` builds the views from the
  ECO layout into `build/eco/views`.
- Open: the fill-burst rate (design review E7) in `signoff/pending`; every
  signal net was routed again rather than only the patched ones (an
  incremental route, tried without the release's layer adjustments, did not
  converge); the patch copies the intake's 982 queue multiplexers rather than
  only their new enable, so it is larger than the change; repair resized
  4,436 cells of the release; the ECO stage's global route ended with one
  gcell edge over capacity on M6 (the detailed route closed it, sign-off's
  routing and DRC passed), and the stage has no stop on overflow, unlike
  release 1.0's global route stage (run 10 record). The routing use per tile
  is `runs/routing_use_1_1.png` (run 10, `make eco-reports`).

## Release 1.0

Release 1.0 is commit 8ede64c, built and signed off by run 08 (record in
`runs/07_closure_and_release.rst`) and again, with `--release`, in runs 09 and 10.
What it closes: the whole sign-off with
power and IR on a stress window of the workload run, the SRAM views with the
specification's power, the die-area goal, the shift workload's power and IR,
the own checks, and the hand-off views, each read back once. What stays open
or is an estimate (release 1.1 shares all but the first):

- Two keys of one directory set sent in turn take 3.851 cycles per event, not
  2 (design review, F1), listed in `signoff/pending`. Release 1.1 closes it.
- The SRAM clocks do not lead their flops by the planned 60 ps, except one
  in-flight SRAM. Timing is met without it.
- The SRAM cells are empty in the GDS, because the kit has no SRAM layout.
- The SRAM timing views are typical only, and their power comes from
  run-time views generated from the specification's figures, so SRAM timing,
  power and IR figures are estimates.
- Three mutants survive that no port shows (a directory address bit, the
  ageing epoch clear, the in-flight SRAM enable); the design review gives the
  argument for each.
- The block is about 50% over the planned instance count at the minimum of
  48 in-flight entries.
- Release 1.0's bench fails `+test=resets` at seeds other than sign-off's, a
  bench fault listed in `signoff/pending`; release 1.1's bench mends it.

## RTL freeze

The RTL is frozen from commit 2ca4cef. The outline is fixed from the first
full placement (run 05) at a die of 273.24 x 183.60 um (50,167 um2) with a
core of 268.92 x 179.28 um (48,212 um2), in `flow/settings.tcl`. From here an
RTL change needs a reason from a report, a review or a failing test.

## Use

    make ci          # what CI runs: bench and mutants on the RTL, flow through global placement,
                     # equivalence, early sign-off, floorplan and scan checks, and the benches of
                     # releases 1.1 and 1.2 on their patched copies
    make model       # protocol models (outside CI)
    make signoff     # every stage from a clean checkout to GDS, the whole sign-off on both
                     # workloads, the own checks, the views' read-back and the reports, for
                     # release 1.0, then release 1.1 (make eco-signoff) and release 1.2 (make
                     # eco2-signoff)
    make eco-layout  # release 1.1: the functional ECO of release 1.0 in build/eco
    make eco2-layout # release 1.2: the functional ECO of release 1.1 in build/eco2 (run 13);
                     # make eco2-bench runs its bench; both patch searches start from the
                     # committed hints in eco/ (make eco-patch-hints, eco2-patch-hints renew them)
    make views       # hand-off views of release 1.2 in build/eco2/views (make views-check reads
                     # them back); make eco-views builds release 1.1's in build/eco/views and
                     # make layout-views release 1.0's in build/flc/views
    make reports     # pictures, SRAM clock arrivals, drop maps and cells by unit in build/reports

The test command, which CI runs, is `make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros, with fault plusargs for BIST |
| `tb/` | testbench and reference model of release 1.0 (locked) |
| `eco/` | the RTL and bench patches of releases 1.1 and 1.2 |
| `tests/` | four-state and access-count harnesses, meeting cases |
| `model/` | protocol models and their runner |
| `constraints/` | SDC by mode |
| `flow/` | layout stages, one Tcl file a stage, the views stage, and their settings |
| `scripts/` | own checks and flow scripts (scan, targets, power views, views, pictures, GDS) |
| `signoff/` | sign-off configurations, the specification's limits, known misses |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, review, integration notes, pin order |
| `runs/` | run table, run records, pictures, sign-off excerpts, recorded figures |

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which says
which tool runs each step), and these open tools: OpenROAD, Verilator, KLayout, Python 3 and, for `make model`, Rumur
(Debian package `rumur`). Only `SIGNOFF PASS` from `signoff` counts as signed
off.
