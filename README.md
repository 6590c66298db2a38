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

![Layout](runs/layout.png)

## Targets and results

The level `flc` is signed off: run 06 of the sign-off command gave
`SIGNOFF PASS flc: 28 passed` on the layout built from commit 2ca4cef, and
the shift workload's power and IR passed in its own configuration
(`flc-shift`, run 06). The own checks below passed on the same layout, built
again from a fresh clone. SRAM timing and power rest on typical-only or
run-time views of the kit's SRAMs, so those figures are estimates. Figures
name the run in `runs/` and its commit.

| Target | Specification | Result | Run (commit) | Status |
|---|---|---|---|---|
| Core clock | 900 MHz at SS, every mode | setup slack +21.3 ps, all modes at SS and FF | 06 (2ca4cef) | met, estimate |
| Hold | 8 ps uncertainty, SS and FF, every mode | +12.4 ps | 06 (2ca4cef) | met |
| Port budgets | 40% west, 55% east, 45% APB | sign-off `sdc` and `constrained` passed | 06 (2ca4cef) | met |
| Throughput | same bucket 1.0, across buckets 2.0 cycles per event at most | 1.000 and 1.957 | 05 (49cccbd bench) | met |
| Utilization | 56% at RTL freeze | 55.6%, core 268.92 x 179.28 um, die 273.24 x 183.60 um (1.49:1) | 05 (c55d3bf) | met |
| Size | about 50,000 placed instances | 65,879 synthesized cells, 76,154 placed cells | 05 (c55d3bf) | over: in-flight entries at the minimum of 48 |
| SLVT | at most 28% of cells | 0% | 05 (c55d3bf) | met |
| Scan | 32 chains, 8 per group, lengths within 2% | 32 chains of 508 to 509 flops, 0.20% | 05 (c55d3bf) | met (own check) |
| Shift stagger | within 100 ps of 1.25 ns at the flops | 45.1 ps at SS, 28.1 ps at FF | 05 (c55d3bf) | met (own check) |
| Static IR, functional | under 3% at 1.25x power (2.4% at the workload) | 1.33% VDD, 1.23% VSS at 26.5 mW | 06 (2ca4cef) | met, estimate |
| Static IR, shift | as above | 0.79% VDD, 1.10% VSS at 13.0 mW (sign-off); 0.69% and 0.94% by the own script | 06 (2ca4cef) | met, estimate |
| Hold buffers | under 8% of cell area | 1.62% | 05 (c55d3bf) | met (own check) |
| DRC, LVS | no class of error beyond a stock block's | passed, with the SRAM cells empty in the GDS | 06 (2ca4cef) | met |
| Scan shift and BIST on the final netlist | pass | pass, and BIST fails with each injected fault | 05 (c55d3bf) | met (own check) |
| Bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; 100% and 100%; 27 of 30 and 19 of 20 | 06 (2ca4cef) | met |

## RTL freeze

The RTL is frozen from commit 2ca4cef. The outline is fixed from the first
full placement (run 05) at a die of 273.24 x 183.60 um (50,167 um2) with a
core of 268.92 x 179.28 um (48,212 um2), in `flow/settings.tcl`. From here an
RTL change needs a reason from a report, a review or a failing test.

## Use

    make ci          # what CI runs: bench and mutants on the RTL, flow through global placement,
                     # equivalence, early sign-off, floorplan and scan checks
    make model       # protocol models (outside CI)
    make signoff     # every stage from a clean checkout to GDS, then the whole sign-off and own scripts
    make views       # hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, scan description

The test command, which CI runs, is `make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench, reference model, known misses (`tb/pending`) |
| `model/` | protocol models and their runner |
| `constraints/` | SDC by mode |
| `flow/` | layout stages, one Tcl file a stage, and their settings |
| `scripts/` | own checks and flow scripts (scan, targets, power views, pictures, GDS) |
| `signoff/` | sign-off configurations, the specification's limits, known misses |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records, layout picture, sign-off excerpts |

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which says
which tool runs each step), and these open tools: OpenROAD, Verilator, KLayout, Python 3 and, for `make model`, Rumur
(Debian package `rumur`). Only `SIGNOFF PASS` from `signoff` counts as signed
off.
