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

![Floorplan of the final layout: the eleven SRAMs, cells coloured by unit, pins by edge](runs/layout.png)

The picture is drawn by `scripts/layout_pictures.py` from the final layout of
run 08. The routed wiring (`runs/routed.png`), the routing use per tile
(`runs/routing_use.png`) and the drop maps of both workloads
(`runs/ir_*.png`) lie beside it.

## Targets and results

Run 08 built every stage from a fresh clone of commit 8ede64c with an
empty build folder and ran `make signoff` as one target (80 minutes):
`SIGNOFF PASS flc: 29 passed`, the shift workload's power and IR passing in its own
configuration (`flc-shift`), every own check passing, and the hand-off views
built and read back. SRAM timing and power rest on typical-only or run-time
views of the kit's SRAMs, so those figures are estimates.

| Target | Specification | Result (run 08, commit 8ede64c) | Status |
|---|---|---|---|
| Core clock | 900 MHz at SS, every mode | setup slack +21.3 ps (capture, SS), +35.0 ps in func | met, estimate |
| Hold | 8 ps uncertainty, SS and FF, every mode | +12.4 ps (FF) | met |
| Port budgets | 40% west, 55% east, 45% APB | sign-off `sdc` and `constrained` passed | met |
| Throughput, same bucket | one event per cycle | 1.000 cycles per event | met |
| Throughput, across buckets | one event per two cycles | 1.957 with one key per set; 3.851 for two keys of one set in turn | open for keys of one set (design review F1) |
| Stripes | at most one per 16 insertions | 501 stripes for 8,000 dirty events in the stress window (one per 16.0), counted by `make access-count` | met in the window |
| Utilization | 56% at RTL freeze | 55.6%, core 268.92 x 179.28 um | met |
| Die area goal | at most 50,167 um2 | 50,167 um2 (273.24 x 183.60 um, 1.49:1) | met |
| Size | about 50,000 placed instances | 65,879 synthesized cells, 76,154 placed cells; the 48 in-flight entries take 32,374 | over: entries at the minimum of 48 |
| SLVT | at most 28% of cells | 0% | met (own check) |
| Scan | 32 chains, 8 per group, lengths within 2% | 32 chains of 508 to 509 flops, 0.20% | met (own check) |
| Shift stagger | within 100 ps of 1.25 ns at the flops | 45.1 ps at SS, 28.1 ps at FF | met (own check) |
| Static IR, functional stress window | under 3% at 1.25x power (2.4% at the workload) | 1.56% VDD, 1.43% VSS at 31.1 mW | met, estimate |
| Static IR, shift | as above | 0.78% VDD, 1.08% VSS at 11.6 mW (sign-off); 0.68% and 0.93% by the own script | met, estimate |
| SRAM power | 2.0, 1.6, 0.8 mW accessed every cycle, 0.05 mW idle in shift | generated views give exactly these; 0.051 mW a macro in shift | met |
| SRAM clock lead | about 60 ps ahead of the group's flops | 63.5 ps for one in-flight SRAM, 42 to 46 ps for the other and the directory, -39 to +34 ps for the bucket SRAMs (SS) | not met; no path needs it (worst SRAM slack +91 ps setup, +28 ps hold) |
| Hold buffers | under 8% of cell area | 1.62% | met (own check) |
| DRC, LVS | no class of error beyond a stock block's | passed, with the SRAM cells empty in the GDS | met |
| Scan shift and BIST on the final netlist | pass | 32 chains, 16,273 flops, 1,022 shifts, 0 errors; BIST passes clean and fails on each of three stuck-at faults | met (own check) |
| Bench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 100% and 100%; 28 of 30 and 19 of 20 | met |
| Hand-off views | every view built and read back | GDS, LEF, Liberty (func, shift, capture at SS and FF), netlists, SPEF, SDC per mode, scan description; 21 read-back checks pass, SDC slack within 0.74 ps of sign-off | met |

## Release 1.0

Release 1.0 is commit 8ede64c, built and signed off by run 08 (record in
`runs/07_closure_and_release.rst`). What it closes: the whole sign-off with
power and IR on a stress window of the workload run, the SRAM views with the
specification's power, the die-area goal, the shift workload's power and IR,
the own checks, and the hand-off views of `make views` in `build/flc/views`,
each read back once. What stays open or is an estimate:

- Two keys of one directory set sent in turn take 3.851 cycles per event, not
  2 (design review, F1). The requirement's rate across buckets holds only
  without set conflicts.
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

`signoff/pending` is absent, since no sign-off check is open.

## RTL freeze

The RTL is frozen from commit 2ca4cef. The outline is fixed from the first
full placement (run 05) at a die of 273.24 x 183.60 um (50,167 um2) with a
core of 268.92 x 179.28 um (48,212 um2), in `flow/settings.tcl`. From here an
RTL change needs a reason from a report, a review or a failing test.

## Use

    make ci          # what CI runs: bench and mutants on the RTL, flow through global placement,
                     # equivalence, early sign-off, floorplan and scan checks
    make model       # protocol models (outside CI)
    make signoff     # every stage from a clean checkout to GDS, the whole sign-off on both
                     # workloads, the own checks, the views' read-back and the reports
    make views       # hand-off views in build/flc/views (make views-check reads them back)
    make reports     # pictures, SRAM clock arrivals, drop maps and cells by unit in build/reports

The test command, which CI runs, is `make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros, with fault plusargs for BIST |
| `tb/` | testbench, reference model, known misses (`tb/pending`) |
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
