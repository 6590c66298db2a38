Run 13: release 1.2 without the two-cycle slots
================================================

Run 12's layout of release 1.2 passed every sign-off check but its goals:
runs of two and four events of one key took 4 and 6 cycles a run, against 3
and 5 by the requirement's rates. The cause was the slot rule of the bucket
pipeline. A new key entered only in an odd cycle behind an empty stage 2, and
the last result of an even run waited for an even cycle, where the next
bucket's first result would have overwritten it. Run 13 removes the slots
(``doc/release_1_2.rst``, section "Write-back without slots"): a read entry
comes in any cycle behind an empty stage 2, and the pending result is written
in the first cycle without a read of either memory. Two control flops replace
the slot flop. The same run moves the workload run's stress window onto keys
sent in plain round robin from empty buckets, so that the stripe bursts fall
inside it, and adds the write-back cases of the review.

RTL, bench and model
--------------------

The patched RTL (commit f283166) passed the release 1.2 bench unchanged,
with runs of 2, 3 and 4 at 3, 4 and 5 cycles a run. The new bench (commit
a21099f) adds to ``+test=cases`` 2,048 X1 X2 Y X3 trials (runs of 1 to 4,
0 to 3 idle cycles, one set and two, both bucket store groups), 160 trials of
a new key kept for eviction with its followers, 60 trials with the pipeline
frozen on used-up in-flight entries and a run ending at each position, and
runs of two during ageing and flush. Each new check was seen to fail once on
a wrong input or expectation in a scratch copy. The first try of the
kept-for-eviction case failed on a bench fault: it expected one eviction a
trial, while a kept event may evict the key directly ahead of it, which then
evicts in turn. The specification now says so (section Count and validity).

``make model`` (commit f283166): 19 runs, no counterexample. The release 1.2
runs have the new rule (``ANY_CYCLE``) and an assertion that no pending result
is overwritten by another bucket's result. With ``write_due`` taken out the
runs still pass, since it only bounds the wait at one cycle; the assertion
fails when the write also waits while stage 5 produces, and when a read entry
may follow a full stage 2.

The review of the change (design review H1 to H11) found no fault in the
RTL; its high finding was a wrong sentence in the plan about the chip enable.

Layout
------

.. list-table:: Builds of run 13
   :header-rows: 1

   * - Build
     - Result
     - Change that followed
   * - 13a (working copy, before the bench's final patch)
     - patch proved in round 14 (14,831 cells); full route passed in its second try; sign-off with
       ``--record``: ``SIGNOFF PASS flc-eco2``, 29 passed, setup +35.7 ps, hold +10.1 ps
     - the final bench patch changed the patched copy, and the Makefile then resynthesized it; the
       resynthesis now follows only the RTL patches (commit 87bd582)
   * - 13b
     - the patch search, run again on the same inputs, proved another patch in round 13 (14,823 cells);
       full route passed in its first try; sign-off with ``--record``: ``SIGNOFF FAIL flc-eco2``, 28
       passed, failed ``clocks``: one clock pin at 63.2 ps of slew at TT (limit 60), behind a leaf copy
       69 um away from its only flop
     - leaf copies go back to the centre of their flops before every legalisation (commit cc5c593)
   * - 13c
     - copies recentred before every legalisation moved other cells too; the full route passed, but the
       repair on the global routes (capture -13.6 ps) left 2 gcell edges over capacity and the stage
       stopped
     - a repair route with a few edges over tried again after a respread (not kept)
   * - 13d
     - four respreads after the full route took setup to -45.5 ps at global route, and the stage stopped
       on its limit of -30 ps
     - both changes taken back; only copies more than 10 um from the centre of their flops move, in the
       repair after routing (commit d429b43)
   * - 13e
     - identical to 13b up to detailed routing (same routed timing in every mode); 45 of 141 copies moved
       back, the farthest by 69.1 um, and 1,175 nets routed again with the repair's; sign-off with
       ``--release`` failed ``electrical``: two moved copies' scan enable pins at 0.323 ns of slew at SS
       (limit 0.32), which the repair had timed on the copies' old wires (stopped after 21 checks had
       passed)
     - a second repair on the extracted wires once copies have moved (commit b16ee3c)
   * - 13f (final)
     - as 13e, and the second repair routed 5 nets again
     -

Build 13b showed that the patch search is not repeatable on one machine
either: on the same inputs it proved a patch of 14,823 cells in round 13,
where build 13a had 14,831 cells in round 14. Both are proved equal to the
resynthesized netlist. A build from a fresh clone can therefore give another
layout than the one signed off here, as release 1.1's did in run 12.

.. list-table:: Release 1.2 ECO stage, final build 13f (``build/eco2/11_eco2.*.log``)
   :header-rows: 1

   * - Step
     - Run 12
     - Run 13
   * - patch
     - round 9, 14,642 cells, 845 flops
     - round 13, 14,823 cells, 847 flops (stripe issue 703, in-flight store 100, directory 44); 3,772 of
       18,329 register and macro inputs change
   * - incremental route of the changed nets
     - 24,106 nets, 106 gcell edges over, stopped
     - 25,444 nets, 75 gcell edges over, stopped (``runs/eco2_run13_incremental_route_congestion.png``)
   * - full route (fallback)
     - passed in its fourth try
     - passed in its first try
   * - clock hookup
     - 845 flops on 194 leaves, 136 copies
     - 847 flops on 199 leaves, 141 copies, 45 moved back after routing
   * - scan chains
     - 532 to 542 flops, 1.88%
     - 532 to 542 flops, 1.88%
   * - stage's own timing after routing
     - setup +3.7 ps, hold +13.0 ps
     - setup +13.7 ps (capture; func +23.4 ps), hold +6.2 ps (FF)
   * - cells added, removed, renamed, resized, moved (stage)
     - 16,725, 12,510, 10, 139, 118
     - 17,348, 12,506, 10, 485, 535
   * - nets rerouted, nets with other wires than in release 1.1
     - 82,026, 39,946
     - 82,653, 41,183
   * - shift stagger, SS and FF (own check)
     - 58.0 and 34.1 ps
     - 67.3 and 33.1 ps

Sign-off
--------

Build 13b's run with ``--record`` wrote release 1.2's figures into
``runs/signoff.csv`` (excerpt ``runs/signoff/run13b_flc_eco2.txt``). The
final build 13f then passed with ``--release`` in 56 minutes
(``runs/signoff/run13_flc_eco2.txt``)::

    PASS  goals        21 of 21 items passed, 0 s
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS flc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +15.7 ps (capture, SS; func +40.9 ps), hold +4.9 ps (FF); frozen
against release 1.1's layout with every exception generated
(``signoff/flc_eco2_frozen.toml``: 12,516 cells removed, 535 moved, 857 flops
and 141 leaf copies added); bench twelve runs; coverage 100% of 1,115 lines
and 544 branches; mutants 28 of 30 (release 1.0's two survivors, which the
design review answers by argument) and 20 of 20. Build 13a's earlier pass
(29 checks, ``runs/signoff/run13a_flc_eco2.txt``) was on another patch and
an older bench, and counts for nothing here.

.. list-table:: Rate of each pattern in the three releases (release 1.2 bench; release 1.2 from sign-off's goals in run 13, releases 1.0 and 1.1 from run 11)
   :header-rows: 1

   * - Pattern
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - one key a set (cycles per event)
     - 2
     - 2.000
     - 2.000
     - 2.000
   * - two, three, four keys of one set, fills spread
     - 2
     - 4.000
     - 2.000
     - 2.000
   * - two, three, four keys of one set from empty buckets
     - 2
     - 4.062, 4.083, 4.094
     - 2.125, 2.167, 2.188
     - 2.000, 2.000, 2.000
   * - 2, 4, 16 keys of different sets from empty buckets
     - 2
     - 2.125, 2.188, 2.234
     - 2.125, 2.188, 2.234
     - 2.000, 2.000, 2.000
   * - runs of 2, 3, 4 with a key of the same set (cycles a run)
     - 3, 4, 5
     - 6, 6, 8
     - 4, 6, 6
     - 3, 4, 5
   * - runs of 2, 3, 4 with a key of another set
     - 3, 4, 5
     - 4, 4, 6
     - 4, 4, 6
     - 3, 4, 5
   * - same bucket (cycles per event)
     - 1
     - 1.000
     - 1.000
     - 1.000

.. list-table:: Power of both windows and drop (sign-off, TT, estimates: the SRAMs' power comes from the run-time views)
   :header-rows: 1

   * - Window
     - Release 1.2, run 12
     - Release 1.2, run 13
   * - stress window of the workload run (sign-off's power and IR)
     - 33.3 mW, drop 1.62% VDD, 1.54% VSS (release 1.1's pattern)
     - 32.2 mW (27,217 to 47,233 ns, with the stripe bursts), drop 1.55% VDD, 1.45% VSS
   * - same-bucket phase (96.7 to 1,236.5 ns)
     - 26.0 mW
     - 29.7 mW (``make eco2-same-bucket``)
   * - shift workload (``flc-eco2-shift``, ``--only power,ir``)
     - 12.4 mW, drop 0.80% VDD, 1.11% VSS
     - 12.4 mW, drop 0.80% VDD, 1.11% VSS; 0.69% and 0.94% by the own script

The stress window now holds sixteen keys of four sets sent in plain round
robin from empty buckets: all sixteen fill in the same round, once every 512
cycles, and their sixteen descriptors go out back to back. Measured on the
RTL with ``scripts/access_count.py`` (bench engineer's run): 9,031 events in
18,000 cycles, 496 stripes (0.0276 a cycle, 0.0244 to 0.0284 in each
eighth), ``desc_valid`` high in 14.4% of the cycles, the record SRAMs at
0.085 accesses a cycle each (0.099 before). The averages barely move, since
at one event per two cycles the stripe rate is bounded by one per 16
insertions; the bursts lie inside the window now. Completions wait longer in
it: ``cpl_valid`` is high in 67.7% of the cycles against 24.8% before,
because each burst's descriptor reads delay the notice walks (design review
G9). No check covers this, and it was not looked into further.

Own checks (``make eco2-own-checks`` on build 13f): chains (32, 532 to 542
flops, 1.88%), scan shift through every chain (17,109 flops, 1,088 shifts, 0
errors), BIST (clean, and failing on each of three stuck-at faults), the
four-state check on the patched RTL and the ECO netlist (0 unknown of 14,014
samples each), hold buffers (1.83% of cell area), SLVT (0 of 80,791 cells),
shift stagger (67.3 ps SS, 33.1 ps FF) and shift IR pass. The floorplan
check fails on utilization: 57.6% against 56% with 1% either way.

Views (``make views``, ``make views-check`` on build 13f): 21 read-back checks
pass, each mode's SDC within 1.6 ps of sign-off.

CI: ``.ci/run`` on a clean clone of commit cc5c593 with an empty HOME passed
in 15 min 47 s, with release 1.2's new bench (2 min 5 s of it). The commits
after it change only the release 1.2 stage, documents and records, which CI
does not run.

What is open
------------

- Utilization 57.6% inside the frozen outline (``signoff/pending``,
  release-1.2-utilization).
- The incremental route failed (75 gcell edges over) and the stage fell back
  to the full route, so 41,183 nets have other wires than in release 1.1
  (release-1.2-incremental-route).
- The patch search is not repeatable, on one machine either (builds 13a and
  13b). A fresh clone can build another, equally proved, layout.
- ``make signoff`` from a fresh clone over the three releases was not run,
  so its wall time is unknown. Release 1.0's rebuilt layout of run 12 has had
  no whole ``--release`` run on this machine (27 checks passed with
  ``--release``, then ``drc`` and ``lvs`` on their own).
- The bench's dev build script (scratch, not in the project) compiled the
  larger bench far slower than sign-off does; sign-off's bench took 2 min.
- Two comments in the patched directory still speak of a keep "for a slot";
  the RTL patch was left as built, to keep the layout's inputs unchanged.
