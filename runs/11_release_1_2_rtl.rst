Run 11: release 1.2, RTL, bench and model
==========================================

Release 1.2 closes the fill-burst stall of design review E7 and the run cost
of E4 for runs of three (``doc/release_1_2.rst``). This run covers the change
up to the patched RTL: the stall analysis, the plan and its review, the RTL
and bench patches, the pipeline model and synthesis. The layout is not built
in this run (see the last section).

Cause
-----

Release 1.1's bench, extended with keys in plain round robin from empty
buckets, shows the fill bursts: each fill after the first in a burst freezes
the pipeline for four cycles while the snapshot register sends the descriptor
ahead (``freeze = produce5 & need_snap5 & snap_busy``), so n keys take
2 + (n-1)/(4n) cycles per event, up to 2.234 for sixteen keys. For runs of
three of one key in turn with another key of its set, the bench's trace shows
``hold2_early`` blocking the second event of every run behind a stage 2 that
is never kept (the keep itself never fired in any run pattern), which costs
two cycles a run. Runs of two and four lose a slot to the rule that a new key
enters only behind an empty stage 2 in an odd cycle.

Fix
---

The snapshot register is freed at the hand-over, descriptors are sent from
the in-flight store's record SRAMs through a send queue with one place per
entry and three beat registers, and the early block is replaced by a follower
register (``eco/rtl2.patch``). Release 1.2's bench (``eco/tb2.patch``) adds
the plain round robin patterns, runs of 2, 3 and 4, a stripe count, the
review's cases and a bench-wide check that the five beats of a descriptor go
out back to back.

.. list-table:: Rates with the release 1.2 bench on each release's RTL, Verilator through sign-off's bench check
   :header-rows: 1

   * - Pattern
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - one key a set, or two to four keys of one set with fills spread
     - 2
     - 2.000, 4.000
     - 2.000
     - 2.000
   * - two, three, four keys of one set from empty buckets
     - 2
     - 4.062, 4.083, 4.094
     - 2.125, 2.167, 2.188
     - 2.000
   * - 2, 4, 16 keys of different sets from empty buckets
     - 2
     - 2.125, 2.188, 2.234
     - 2.125, 2.188, 2.234
     - 2.000
   * - runs of 2, same set and another set (cycles a run)
     - 3
     - 6, 4
     - 4, 4
     - 4, 4
   * - runs of 3
     - 4
     - 6, 4
     - 6, 4
     - 4, 4
   * - runs of 4
     - 5
     - 8, 6
     - 6, 6
     - 6, 6
   * - same bucket
     - 1
     - 1.000
     - 1.000
     - 1.000

Stripes stay at most one per 16 insertions in every pattern (for example 64
descriptors for 1,057 insertions with sixteen keys of different sets).

Checks run
----------

- ``make eco2-bench`` (sign-off ``--only design,bench`` on the patched copy):
  design 14 of 14, bench 20 of 20 items, every figure above from it.
- Coverage of the release 1.2 RTL with its bench: 1,119 of 1,119 lines and
  547 of 547 branches. The first bench round reached 99.8% and 99.6%; the
  review's cases added the follower's invalidate branch and the early
  completion check.
- Mutants (sign-off ``--only design,bench,coverage,mutants`` on the patched
  copy): 26 of 30 and 20 of 20 at first. Two survivors were new to release
  1.2's sample (a bit of the flush walk's occupied summary stuck at 0, a bit
  of its flush target inverted); two flush tests added to ``+test=cases``
  catch both, and the check then gave 28 of 30 and 20 of 20. The survivors
  left are release 1.0's two that the design review answers by argument.
- Each new bench check was seen to fail on a one-change copy of the RTL
  (nine copies: the read again a cycle late, a walk waiting on ``desc_ready``,
  ``flush_busy`` without its queue terms, no unsent check, no early-completion
  flag, an event entering over the follower register, the follower loading in
  a freeze, the send queue not cleared by reset, the free tag a cycle late).
- The early-completion test failed on the first release 1.2 RTL: a
  completion two cycles before its descriptor's last beat was accepted,
  because the unsent flag was read when the delayed tag check ran. Fixed in
  commit 66ebf2e.
- ``make model``: 17 runs, no counterexample; the six release 1.2 runs
  exercise two stripes waiting, both reads again, and the follower, and the
  release 1.0 and 1.1 runs keep their state counts.
- Synthesis of the patched copy: 68,943 cells, 17,108 registers (release
  1.1's resynthesis 65,627 and 16,273); the estimate misses the clock by 57
  ps on the descriptor pins, as release 1.1's missed by 95 ps.

The ECO layout
--------------

The ECO stage (``make eco2-layout``, ``flow/eco2_functional.tcl``) was built
and run end to end on a small trial patch of 65 flops: incremental route of
the changed nets with one overflowed edge cleared on a second try, new flops
stitched into their groups' chains (508 to 513 flops, 0.98%), stagger 44.8 ps
at SS and 29.0 ps at FF.

On the real patch the search needed three changes to converge: a removed
flop's readers were left without a source in the proof netlist, inputs that
new flops reach only behind rare conditions were not counted as changed, and
a set-valid flop that differs only when all 64 flush-pending flags are set
was never reached by random patterns or partial witnesses, so the nets around
cells that the prover suspects are now copied from the resynthesized netlist.
It then proved the patched release 1.1 netlist equal to the resynthesized one
in round 10: 3,773 of 18,330 register and macro inputs change, 845 flops are
added and 10 removed, and the patch copies 14,438 cells and sweeps 12,483.
The intake's 983 queue registers change again, because the event queue's
ready changed.

.. list-table:: Release 1.2 ECO stage on the real patch
   :header-rows: 1

   * - Step
     - Result
   * - scan chains
     - 845 new flops on 102 clock leaves; 574 of them cross a strip edge to balance the groups; chains of 532 to 542 flops (1.88%)
   * - repair before routing
     - setup repaired in capture, func and bist from release 1.1's sign-off parasitics
   * - incremental global route, 25,626 changed nets
     - 4,790 gcell edges over capacity after the first try, tightest near (137.9, 78.7) um, the east in-flight SRAM
   * - full global route, 81,330 nets, three tries
     - 3, 7 and 5 edges over capacity; the stage stops

::

    [WARNING GRT-1288] Incremental routing left 11927 tracks of overflow above the least that the routes
    held; 4 gcell edges have more wires than free tracks, and the tightest area is near (137.9, 78.7) um.
    eco2: route 1: 4790 gcell edges over capacity; the cells that moved keep 2 um away from them
    Error: eco2_functional.tcl, 982 eco2: full global route: 5 gcell edges over capacity

The overflow lies around the two in-flight SRAMs
(``runs/eco2_incremental_route_congestion.png``, ``runs/eco2_full_route_congestion.png``): the
descriptor's record beats now come from their 512 read data pins, which also
feed the notice walk, and the new send queue and beat selection stand between
them and the beat registers at the east. The plan's review had warned of these
wires (G4). Placing the beat selection next to the SRAMs, or reading one macro
per beat so that only 128 wires leave them, is the next step. No release 1.2
layout, sign-off, shift workload, own check or view exists yet, and the
layout runs were made in a separate build folder with the same committed
scripts.
