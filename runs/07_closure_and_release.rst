Runs 07 and 08: closure on the stress window, and release 1.0
============================================================

The layout is the frozen one of run 06, rebuilt from scratch. What changed
around it is how we judge it. The workload run's busy phase became a stress
window of 18,000 cycles at the across-bucket rate, and sign-off now takes
power and IR over that window alone (``[power] from_ns = "stress_start_ns"``).
The generated SRAM views carry the specification's power with the leakage
inside it. The bench gained a bridge fault for the checkerboard, ageing across
a core reset and a same-set rate figure, and ``make signoff`` gained the
views' read-back and the reports.

Run 07 built commit d03c0e6 from a fresh clone with an empty build folder.
Every check passed except ``record``, which compared the new figures with
run 06's (power 31.09 against 26.53 mW, and the moved window times). The
figures moved on purpose, so we recorded them with the sign-off command's
``--record`` on the design, bench and power checks of the same layout and
committed ``runs/signoff.csv`` (commit 8ede64c). Run 08 built that commit
from a fresh clone with an empty build folder and ran ``make signoff`` as
one target. It is the release run: ``make signoff`` took 80 minutes wall clock (1:20:03) and exited 0.

Lines from the sign-off of run 08 (``runs/signoff/run08_flc.txt`` and
``run08_flc_shift.txt`` hold the summaries)::

    PASS  power        4 of 4 items passed, 1038 s
            note: activity is counted from 6761 to 26777 ns of the run's 28039.7
    PASS  ir           2 of 2 items passed, 1430 s
    ir drop/VDD 1.5636 % (at most 2.4), 10.9 mV at clkbuf_leaf_51_scan_clock_group0_core_clk (20.574, 85.59)
    ir drop/VSS 1.4319 % (at most 2.4), 10 mV at clkbuf_leaf_55_scan_clock_group0_core_clk (40.608, 92.34)
    goals die_area_um2 50167 (at most 50167)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS flc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table:: Run 06 against run 08 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - functional power
     - 26.53 mW over the whole workload run
     - 31.09 mW over the stress window
   * - functional drop, VDD
     - 1.33%
     - 1.56% (10.9 mV)
   * - functional drop, VSS
     - 1.23%
     - 1.43% (10.0 mV)
   * - shift power
     - 13.0 mW
     - 11.63 mW
   * - shift drop, VDD and VSS
     - 0.79% and 1.10%
     - 0.78% and 1.08%
   * - SRAM idle power in shift
     - 0.18 mW a macro
     - 0.051 mW a macro (0.558 mW for all 11)
   * - setup slack, worst mode
     - +21.3 ps (capture, SS)
     - +21.3 ps (capture, SS)
   * - hold slack, worst mode
     - +12.4 ps (FF)
     - +12.4 ps (FF)
   * - mutants
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - goals
     - 2 of 2
     - 3 of 3 (with the die area, 50,167 um2)

The shift power fell because the SRAM views no longer add the kit's leakage
of 0.129 mW a macro. The functional power rose because the window holds only
the busy phase.

The stress window
-----------------

The window runs sixteen keys over four directory sets, one dirty event per
key and round. Every bucket gains a record each round and one bucket fills
per round, two pages of each stripe in flight are invalidated and one in two
stripes has a page dirtied again, descriptors and notices see a ready of 95%,
completions come 16 to 64 cycles after the last beat with 5% failed programs,
and requeued pages are sent again. The counts below are from
``make access-count`` (``tests/flc_access_count.sv`` on the RTL), over 18,000
core cycles.

.. list-table:: Accesses and transfers per core cycle in the stress window
   :header-rows: 1

   * - Item
     - Per cycle
     - Count
   * - directory SRAM (read and write)
     - 1.000
     - 9,000 reads, 9,000 writes
   * - each bucket SRAM, A0 to A3 and B0 to B3
     - 0.486
     - 4,250 reads, 4,499 to 4,501 writes
   * - each in-flight SRAM, IF0 and IF1
     - 0.056
     - 500 reads, 501 writes
   * - dirty events taken
     - 0.444
     - 8,000
   * - invalidate events taken
     - 0.056
     - 1,001
   * - stripes issued
     - 0.028
     - 501
   * - completions taken
     - 0.035
     - 625
   * - notices sent
     - 0.445
     - 8,005

The directory runs at its single-port limit. The bucket SRAMs share one row
access a cycle between the two groups, so 0.5 each is their ceiling, and the
rest is the fresh allocation after each full stripe, which reads no row. The
in-flight SRAMs follow the stripe rate.

.. list-table:: Power in the stress window (sign-off, TT, run 08)
   :header-rows: 1

   * - Part
     - mW
   * - macros (11 SRAMs)
     - 10.07
   * - clock tree
     - 5.11
   * - sequential
     - 8.80
   * - combinational
     - 7.12
   * - leakage (included above)
     - 0.12
   * - total
     - 31.09

The worst drop is 10.9 mV (1.56%) on VDD at (20.6, 85.6) um, at a clock leaf
buffer of group 0 beside the directory SRAM and about 40 um from the nearest
VDD bumps (25, 125 and 25, 25), and 10.0 mV (1.43%) on VSS at (40.6, 92.3) um,
at another leaf buffer of that group. Both lie in the west part of the core,
where the clock leaves of group 0 and the directory logic gather. In shift the
worst drops lie at the east edge, 5.5 mV (0.78%) on VDD at
(253.0, 56.4) um and 7.6 mV (1.08%) on VSS at (244.3, 11.3) um, among the
in-flight entries. Both rails stay under 2.4% in both workloads, so the grid
was left as it is. The drop maps are ``runs/ir_func_VDD.png``,
``ir_func_VSS.png``, ``ir_shift_VDD.png`` and ``ir_shift_VSS.png``.

SRAM clock arrivals
-------------------

``make sram-clocks`` times the final layout with the flow's extraction, one
corner a session. Its group is the flops under the multiplexer whose branch
clocks the SRAM. Ahead is the group's mean arrival less the SRAM's.

.. list-table:: SRAM clock arrival against its group (ps, SS)
   :header-rows: 1

   * - SRAM
     - Clock pin
     - Group mean
     - Ahead
     - Ahead at FF
   * - A0
     - 403.8
     - 375.8
     - -28.0
     - -15.0
   * - A1
     - 386.8
     - 375.8
     - -11.0
     - -2.2
   * - A2
     - 359.3
     - 366.2
     - +6.9
     - +3.6
   * - A3
     - 375.1
     - 366.2
     - -8.9
     - -4.4
   * - B0
     - 395.2
     - 375.8
     - -19.4
     - -6.4
   * - B1
     - 414.3
     - 375.8
     - -38.5
     - -19.1
   * - B2
     - 332.0
     - 366.2
     - +34.2
     - +20.1
   * - B3
     - 344.1
     - 362.8
     - +18.7
     - +13.1
   * - IF0
     - 312.3
     - 375.8
     - +63.5
     - +44.6
   * - IF1
     - 324.4
     - 366.2
     - +41.8
     - +24.0
   * - DIR
     - 329.3
     - 375.8
     - +46.4
     - +35.3

Only IF0 gets the planned 60 ps. The worst slack of any path into or out of
an SRAM is +91.1 ps for setup (into IF0 at SS) and +27.9 ps for hold (into B1
at FF), so no path needs the lead and the tree was not changed.

Size by unit
------------

.. list-table:: Cells of the final netlist by unit (``make unit-cells``)
   :header-rows: 1

   * - Unit
     - Cells
   * - in-flight entries (48)
     - 32,374
   * - in-flight, the rest
     - 13,369
   * - directory
     - 8,436
   * - stripe issue
     - 5,009
   * - intake
     - 4,847
   * - bucket store
     - 3,213
   * - BIST
     - 3,003
   * - insert network
     - 2,602
   * - APB registers
     - 1,529
   * - clock tree and scan clocking
     - 906
   * - driving only ports
     - 864
   * - reset synchronizer and APB clock multiplexer
     - 13
   * - total, with the 11 macros
     - 76,165

A named cell (a flop or a macro) keeps its unit, and every other cell takes
the unit that most of its loads have, so cells at a unit's edge can fall to
its neighbour. The BIST multiplexers of the SRAM wrappers count as BIST.

Own checks, views and reports
-----------------------------

Every own check passed on run 08's final layout and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chains (``make own-chains``)
     - 32 chains, 8 a group, 16,273 of 16,273 flops, 508 to 509 long (0.20%)
   * - scan shift through every chain on the final netlist
     - 1,022 shifts, 0 errors
   * - BIST on the final netlist
     - clean run passes after 5,126 cycles; each of three stuck-at faults, one in each macro kind, raises ``mbist_fail``
   * - four-state check, RTL and final netlist
     - 0 unknown of 14,014 samples each
   * - shift stagger
     - 45.1 ps at SS, 28.1 ps at FF (limit 100 ps)
   * - hold buffers
     - 2,489 buffers, 1.62% of cell area
   * - SLVT
     - 0 of 76,154 cells
   * - shift IR by the own script
     - 0.68% VDD, 0.93% VSS
   * - floorplan targets
     - met on the detailed placement
   * - hand-off views (``make views-check``)
     - 21 passed, 0 failed; each mode's SDC within 0.74 ps of sign-off's setup and hold at SS and FF

The reports (``make reports``) drew the pictures in ``runs/``, the SRAM
clock tables, the drop maps, the cells by unit and the access counts above.
The global route of run 08 had no edge over capacity, so its congestion
report is empty, and ``runs/routing_use.png`` shows the routed use per tile
instead (busiest tiles 89 to 91% on M6, above the in-flight SRAMs).

What failed or went unchecked
-----------------------------

- Run 07's ``record`` check failed against run 06's figures, as described
  above. Run 08 passed it.
- The same-set rate (3.851 cycles per event) misses one event per two cycles
  and is printed, not judged (design review, F1).
- The SRAM cells are empty in the GDS. SRAM timing and power rest on
  typical-only and run-time views, so those figures are estimates.
- The SRAM clock lead of 60 ps is reached for IF0 only.
- The flow's own extraction (the stagger and SRAM clock reports use it) gives
  more wire capacitance than sign-off's. The views' SPEF is sign-off's
  extraction.
- ``flc-shift`` runs only power and IR, since the rest of that configuration
  repeats ``flc``.
