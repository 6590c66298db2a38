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

![Floorplan of release 1.3's final layout: the eleven SRAMs, cells coloured by unit, pins by edge](runs/layout_1_3.png)

The picture is drawn by `scripts/layout_pictures.py` from release 1.3's
final layout (run 16, `runs/layout_1_3.png`; its routed wiring is
`runs/routed_1_3.png` and its routing use per tile `runs/routing_use_1_3.png`).
The pictures of earlier releases are `runs/layout_1_2.png`,
`runs/layout_1_1.png` and `runs/layout.png` (release 1.0) with their routed
and routing-use companions.

## Targets and results

Release 1.3 is the design: release 1.2's function with the completion
overlap of the in-flight store (below), laid out from its sources in one run
from synthesis to GDS. Its sources are release 1.0's locked RTL and bench
with the patches of releases 1.1, 1.2 and 1.3 applied in order
(`eco/rtl.patch` to `eco/rtl3.patch`, `eco/tb.patch` to `eco/tb3.patch`),
which the Makefile writes to `build/src`. Run 16 built it at commit
c590b83 (layout) and signed it off: `SIGNOFF PASS flc` with `--record` at
commit 0e78f31 (28 passed, every goal met) and `SIGNOFF PASS flc` with
`--release` at commit d921aa3 (29 passed, `lock` and `record` among them,
`runs/signoff/run16_flc_release.txt`). Every own
check passes on its layout and netlist. SRAM timing and power rest on
typical-only or run-time views of the kit's SRAMs, so those figures are
estimates.

| Target | Specification | Release 1.3 (run 16, layout at commit c590b83) | Status |
|---|---|---|---|
| Core clock | 900 MHz at SS, every mode | setup slack +31.0 ps (sign-off); +18.6 ps by the flow's own report after its timing ECO | met, estimate |
| Hold | 8 ps uncertainty, SS and FF, every mode | +11.0 ps (sign-off) | met |
| Port budgets | 40% west, 55% east, 45% APB | sign-off `sdc` and `constrained` passed | met |
| Throughput, same bucket | one event per cycle | 1.000 cycles per event over the second half of 24,000 events into one bucket, each completion returned as soon as its stripe is in flight (workload run, sign-off goal) | met |
| Across buckets | one event per two cycles | 2.000 for every pattern: one key a set, two to four keys of one set, and two to four keys of one set and 2, 4 and 16 keys of different sets from empty buckets (sign-off goals) | met |
| Runs of r events of one key in turn with another key | 2 + (r-1) cycles a run: 3, 4, 5 | 3, 4, 5 with a key of the same set and of another set, second half of 24,585 events each (sign-off goals) | met |
| Stripes | at most one per 16 insertions | checked by the bench in every pattern and over the busy phase | met |
| Utilization | 56% at RTL freeze | 56.9% placed (own check, 56% with a point either way) | met |
| Die area goal | at most 50,167 um2 | 50,167 um2 (273.24 x 183.60 um, 1.49:1) | met |
| Size | about 50,000 placed instances | 69,597 synthesized cells by sign-off's count (17,609 flops), 77,696 placed cells without fill and taps | over: entries at the minimum of 48 |
| SLVT | at most 28% of cells | 0% | met (own check) |
| Scan | 32 chains, 8 per group, lengths within 2% | 32 chains of 550 to 551 flops, 0.18% | met (own check) |
| Shift stagger | within 100 ps of 1.25 ns at the flops | 60.3 ps at SS, 39.8 ps at FF | met (own check) |
| Static IR, functional stress window | under 3% at 1.25x power (2.4% at the workload) | 1.55% VDD, 1.48% VSS at 31.1 mW (sign-off; the stress window holds the stripe bursts) | met, estimate |
| Static IR, shift | as above | 0.79% VDD, 1.10% VSS at 12.2 mW (sign-off, `flc-shift`); 0.70% and 0.94% by the own script | met, estimate |
| Power, same-bucket phase | recorded beside the stress window | 30.0 mW over the 24,000-event stream, 159.7 to 26,849.2 ns (`make same-bucket`, run 16) | below the stress window, which sign-off's IR covers |
| SRAM power | 2.0, 1.6, 0.8 mW accessed every cycle, 0.05 mW idle in shift | generated views give exactly these | met |
| SRAM clock lead | about 60 ps ahead of the group's flops | 58.2 and 50.9 ps for the in-flight SRAMs, 75.6 ps for the directory, -56.1 to +62.0 ps for the bucket SRAMs (SS, `make sram-clocks`) | not met for the bucket SRAMs; no path needs it |
| Hold buffers | under 8% of cell area | 1.24% | met (own check) |
| DRC, LVS | no class of error beyond a stock block's | sign-off `drc` and `lvs` passed, with the SRAM cells empty in the GDS; the router left no violation | met |
| Scan shift and BIST on the final netlist | pass | 32 chains, 17,609 flops, 1,106 shifts, 0 errors; BIST passes clean and fails on each of three stuck-at faults | met (own check) |
| Four-state check | no unknown at outputs after reset | 0 unknown of 14,014 samples, RTL and netlist | met (own check) |
| Bench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; sign-off `coverage` and `mutants` passed (survivors in the text below) | met |
| Hand-off views | every view built and read back | GDS, LEF, Liberty (func, shift, capture at SS and FF), netlists, SPEF, SDC per mode and scan description in `build/flc/views` (`make views`); 20 of 21 read-back checks pass, and the shift mode's setup slack at SS reads 1,902.4 ps from the views against 1,899.5 ps in sign-off, 3.0 ps apart against the check's 2 ps (`make views-check`) | open: one read-back check (`signoff/pending`) |

Releases 1.0, 1.1 and 1.2 were signed off with `--release` in run 14
(`runs/14_make_signoff_three_releases.rst`); their figures and open items are
in the sections on them below and in `signoff/pending`.

## Release 1.3

Release 1.3 mends the notice path of release 1.2 (design review G9). In
release 1.2 the in-flight store took a completion only after the last notice
of the one before, and its notice walk read the records straight from the
record SRAMs' read data, which every descriptor read spoiled. With one new
stripe every 16 cycles the notice port then sent 16 notices in 27 cycles, the
48 entries ran out, and a long stream into one bucket settled at 1.688 cycles
per event. Release 1.3 checks the next completion while the current walk's
notices go out and reads its records into a 512-bit walk register, half by
half as the walk ahead frees them, so in a stream into one bucket walks follow
each other with one notice per cycle (`eco/rtl3.patch`, `flc_inflight.sv` only; interface page,
Completion). Its bench patch `eco/tb3.patch` answers completions in order of
acceptance, and the workload run now takes the same-bucket figure and the
run-length figures over long streams at steady state.

- Layout (run 16, `runs/16_release_1_3.rst`): `make handoff` from the patched
  sources, in the flow of release 1.0 with three changes (commit c590b83).
  Global placement keeps none of its trial repairs, and holds a 5 um strip in
  front of each in-flight SRAM's pin edge to half density. Global route left
  one M6 gcell edge one track over its adjusted capacity at the west pin edge
  of the low in-flight SRAM, which the stage now passes to detailed routing
  (up to two such edges); detailed routing ended with no violation.
  Placed utilization 56.9% (own check passes), 69,608 synthesized cells
  (17,609 flops), 77,696 placed cells without fill and taps.
- Sign-off: `signoff/flc.toml` (`flc`) with the locked limits, the patched
  sources' design file and goals on every across-bucket pattern, one bucket
  and every run length. `--record` at commit 0e78f31 wrote its figures to
  `runs/signoff.csv`; `--release` at commit d921aa3 passed with 29 checks
  (33 minutes with 11 cores): setup +31.0 ps and hold +11.0 ps, 31.1 mW in
  the stress window, drop 1.55% VDD and 1.48% VSS, every goal met.
  `flc-shift` (power and IR of the shift workload): 12.2 mW, drop 0.79% VDD
  and 1.10% VSS. `make same-bucket`: 30.0 mW over the 24,000-event stream.
- Own checks on the final layout and netlist (`make own-checks`): all pass.
  Chains 32 of 550 to 551 flops (0.18%), 8 per group; scan shift through every
  chain (17,609 flops, 1,106 shifts, 0 errors); shift stagger 60.3 ps at SS
  and 39.8 ps at FF; hold buffers 1.24% of cell area; SLVT 0%; shift IR
  0.70% VDD and 0.94% VSS; BIST on the netlist (4 runs); the four-state check
  on RTL and netlist (0 unknown of 14,014 samples); utilization 56.9%.
- Views (`make views`, `make views-check`): every view is built; 20 of 21
  read-back checks pass. The shift mode's worst setup slack at SS, 1.9 ns,
  reads 3.0 ps higher from the views than in sign-off, against the check's
  tolerance of 2 ps; every functional, capture and BIST figure is within
  0.16 ps. The cause is not found (row release-1.3-views-shift-slack).
- Mutants: at commit 0e78f31 sign-off's draw left three survivors within
  its bars. Two are release 1.0's (a directory address bit under the BIST
  select, and the ageing epoch's clear), which no port shows (release 1.0's
  review). The third held `check_early` at 0 outside reset, which only an
  early completion whose tag check waits past the cycle after its stripe's
  last beat reaches. The replay run now has that case (commit d921aa3), and
  the draw of the release run leaves only the first two.
- Open (`signoff/pending`): the global route edge above (row
  release-1.3-global-route), whose cause is the walk register's low half,
  which takes the low in-flight SRAM's read data east across the macro; the
  views' shift slack (row release-1.3-views-shift-slack). The same-bucket
  stream reuses only two in-flight entries on release 1.3, since entries now
  free as fast as stripes take them, so "every entry reused many times"
  holds only for release 1.2's RTL, on which all 48 run out. CI's bench and
  mutants take longer with the long streams; `.ci/run` on a clean clone of
  commit ce42c8a with an empty HOME passed in 12.5 minutes (26 minutes for
  commit 0e78f31 with four sign-off cores on a loaded machine).

## Earlier releases

Releases 1.1 and 1.2 were functional ECOs of the routed database of the
release before. Their ECO stages, patch searches and sign-off
configurations (`flow/eco_functional.tcl`, `flow/eco2_functional.tcl`,
`flow/area_recovery.tcl`, `tools/eco_patch.sh`, `tools/eco2_patch.sh`,
`scripts/eco_*.py`, `signoff/flc_eco*.toml`, the hints in `eco/`) stay in the
tree but are no longer part of the build or CI. They run at commit c157034,
where `make signoff` builds and signs off all three releases
(`make eco-signoff`, `make eco2-signoff`); the make targets named in the
sections below are those of that commit.

### Release 1.2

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

### Release 1.1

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

### Release 1.0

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

The RTL was frozen at commit 2ca4cef (release 1.0). The outline is fixed from
the first full placement (run 05) at a die of 273.24 x 183.60 um (50,167 um2)
with a core of 268.92 x 179.28 um (48,212 um2), in `flow/settings.tcl`. Every
later RTL change is a patch in `eco/` with a reason from a report, a review or
a failing test, and `rtl/` and `tb/` stay as the specification's lock holds
them.

## Use

    make ci          # what CI runs: the bench, coverage and mutants on release 1.3's sources,
                     # the flow through global placement, equivalence, early sign-off, and the
                     # floorplan and scan checks
    make model       # protocol models (outside CI)
    make bench       # the bench's twelve runs on release 1.3's sources
    make signoff     # every stage from a clean checkout to GDS, the whole sign-off on both
                     # workloads, the own checks, the views' read-back and the reports
    make views       # hand-off views in build/flc/views (make views-check reads them back)
    make same-bucket # power over the same-bucket phase of the workload run
    make reports     # pictures, SRAM clock arrivals, drop maps and cells by unit in build/reports

Every target first writes release 1.3's sources to `build/src` (release
1.0's `rtl/` and `tb/` with the patches of `eco/`), and does so again only
when the content of its inputs changes. The test command, which CI runs, is
`make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros, with fault plusargs for BIST |
| `tb/` | testbench and reference model of release 1.0 (locked) |
| `eco/` | the RTL and bench patches of releases 1.1, 1.2 and 1.3, applied in order to make release 1.3's sources, and the patch-search hints of the ECOs of releases 1.1 and 1.2 |
| `tests/` | four-state and access-count harnesses, meeting cases |
| `model/` | protocol models and their runner |
| `constraints/` | SDC by mode |
| `flow/` | layout stages, one Tcl file a stage, the views stage, and their settings; the ECO stages of releases 1.1 and 1.2, outside the build |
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
