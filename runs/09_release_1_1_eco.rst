Run 09: release 1.1, the functional ECO of release 1.0
=====================================================

Run 09 rebuilt release 1.0 from an empty build folder in the working copy
(``make handoff``, the same layout as run 08: every sign-off figure of
``flc`` equals run 08's) and built release 1.1 on it with ``make
eco-layout``. The layout inputs are those of commit d0ade3e; the
configuration and the recorded figures too. Both were signed off with
``--release``::

    SIGNOFF PASS flc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``runs/signoff/run09_flc.txt``, ``run09_flc_eco.txt`` and
``run09_flc_eco_shift.txt`` hold the summaries. The figures of ``flc-eco``
were first written to ``runs/signoff.csv`` by a run of the whole
configuration with ``--record`` (SIGNOFF PASS, 29 passed, the record itself
not judged), since a release run compares with the record and can't write
it. The shift workload passed power and IR for both layouts (``flc-shift``
11.63 mW, ``flc-eco-shift`` 11.59 mW), and the hand-off views of release
1.1, built by ``make views`` from the ECO layout, passed all 21 read-back
checks (SDC slack within 0.16 ps of sign-off).

A fresh clone of commit b37e20c with an empty build folder then ran ``make
handoff eco-layout`` (both releases' layouts, 15 minutes, the same DEFs as
the working copy) and ``make eco-signoff`` (75 minutes), which exited 0:
the frozen exceptions' ``--check`` passed, ``SIGNOFF PASS flc-eco: 30
passed`` with ``--release``, ``flc-eco-shift`` passed power and IR, every own
check passed on the ECO layout, and the views read back (21 passed). The
release 1.0 half of ``make signoff`` (flc, flc-shift, its own checks, views
and reports) did not run in that clone; it ran in the working copy on a
release 1.0 DEF equal to the clone's. ``make signoff`` was not run
as one target from a fresh clone; the parts ran one by one as listed here.

What the ECO changed
--------------------

.. list-table:: Counts of the ECO (the patch search, the layout stage's log, and sign-off's ``frozen`` figures)
   :header-rows: 1

   * - Item
     - Count
   * - changed endpoints
     - 1,094: 111 register inputs in the directory, 982 in the intake, and the directory SRAM's enable
   * - cells copied in by the patch
     - 1,677 (767 AO32 and 355 OAI22 among them, the intake queue's multiplexers)
   * - cells swept
     - 2,091 (2,090 of release 1.0 and one copied cell that the sweep found unused)
   * - cells added (sign-off, with repair's buffers)
     - 1,854
   * - cells removed (sign-off)
     - 2,090
   * - cells resized (sign-off)
     - 4,436
   * - cells moved (sign-off)
     - 115, all resized by repair; every one named in ``signoff/flc_eco_frozen.toml``
   * - nets routed again (sign-off)
     - 31,237: every signal net
   * - patch search
     - 13 rounds of simulation and proof until the patched release netlist equalled the resynthesized one (14 and 9 in two later builds, each ending in the same patch)

The patch search takes several rounds because each difference that the
proof reports is fed back as a simulation pattern; the proof's choice of
difference varies between builds, so the count of rounds does too. The sign-off of a first build
of the ECO layout failed on ``equiv`` and was stopped there: 1,093 registers
and one macro input differed from the resynthesized netlist: release 1.0's repair had kept
the names of eleven inverters and flipped their nets, and the patch had
reused those nets by name. ``scripts/eco_cones.py`` now reuses a net only
where the layout's cell computes the same function, and the second build
passed. A third build in its own folder (``ECO_BUILD=build/eco-repeat``), and
a fresh clone of commit b37e20c with an empty build folder (``make handoff
eco-layout``, 15 minutes for both releases' layouts), gave the same patch,
the same DEF of release 1.0 and the same ECO DEF.

Slack before and after
----------------------

.. list-table:: Worst slack in ps, release 1.0's layout (before) and release 1.1's (after)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, SS, capture and func (sign-off)
     - +21.3 (capture), +35.0 (func)
     - +19.4 (both)
   * - hold, FF (sign-off)
     - +12.4
     - +7.8
   * - setup, SS, every functional mode (the ECO stage's own report)
     - +23.4
     - +7.3
   * - hold, FF (the ECO stage's own report)
     - +12.7
     - +8.3

Sign-off's worst setup path in release 1.1 runs from stage 2 into stage 3
of the directory (``u_directory.s2[0]`` to ``u_directory.s3[104]``); the
plan gave the stage 3 flops +76.2 ps in release 1.0. The
stage's own report reads extracted wires back from SPEF, as the release's
stage 9 does: read straight from extraction, the fast corner showed hold
misses of up to 6.5 ps on the unchanged release layout that neither stage 9
nor sign-off shows.

The placement decided the result. With every new cell at the mean of its
neighbours, the register-input cells stood a median of 22 um (90th
percentile 55 um) from their registers; the placement estimate missed setup
by 329 ps before repair, and the global route by 384 ps after it. With each such cell
placed where the register input's old driver stood, the placement estimate
missed by 267 ps before repair and met after it (+15.2 ps), the global route
missed by 26.0 ps (TNS -122.7 ps), and the routed layout met. The first
repair, without bounds, removed 1,595 of the release's buffers and resized
21,579 cells on a layout that met setup; the stage now repairs only a mode
that misses and never moves cells, removes buffers or changes the clock
tree.

Rate for each pattern
---------------------

.. list-table:: Across-bucket cycles per event at steady state (512 events a pattern), workload run
   :header-rows: 1

   * - Pattern
     - Release 1.0 RTL, release 1.1 bench
     - Release 1.1
   * - one key a set
     - 2.000
     - 2.000
   * - two keys of one set in turn
     - 4.000
     - 2.000
   * - three keys of one set in turn
     - 4.000
     - 2.000
   * - four keys of one set in turn
     - 4.000
     - 2.000
   * - same bucket
     - 1.000
     - 1.000

The release 1.0 column comes from the patched bench on a copy with only the
bench patches (``signoff run signoff/flc_eco.toml -D src=build/eco-relrtl/src
--only design,bench``), which failed as it should: ``BENCH FAIL ... one_set_2_keys:
512 events in 2044 cycles, 4.000 cycles per event, above 2``. Release 1.0's
own bench gives 1.957 for one key a set and 3.851 for two keys of one set in
turn over its whole phases (run 08).

Power of both windows
---------------------

.. list-table:: Functional power, sign-off at TT
   :header-rows: 1

   * - Window
     - Release 1.0
     - Release 1.1
   * - stress window (sign-off's power and IR)
     - 31.09 mW, 6,761 to 26,777 ns
     - 31.04 mW, 9,645.5 to 29,661.5 ns
   * - same-bucket phase (one event a cycle into one bucket)
     - 23.87 mW, 96.7 to 1,236.5 ns (``flc-same-bucket``)
     - not run
   * - shift workload
     - 11.63 mW (run 08)
     - 11.59 mW (``flc-eco-shift``; drop 0.78% VDD, 1.08% VSS)

The same-bucket phase draws less than the stress window, so the ECO bench's
stress window was left as it is, and sign-off's IR covers the higher one.
Drop in the stress window: 1.57% VDD (11.0 mV) and 1.45% VSS (10.2 mV) in
release 1.1, against 1.56% and 1.43% in release 1.0.

Own checks on the ECO layout and netlist
----------------------------------------

``make -k own-checks`` with release 1.1's build folder (``build/own-eco``),
all passing: 32 chains of 508 to 509 flops (0.20%), scan shift through every
chain (16,273 flops, 1,022 shifts, 0 errors), the four-state check on the
patched RTL and the ECO netlist (0 unknown of 14,014 samples each), BIST on
the netlist (clean, and failing on each of three stuck-at faults), hold
buffers 1.63% of cell area, no SLVT cell, stagger 44.2 ps at SS and 28.7 ps
at FF, shift IR 0.67% VDD and 0.92% VSS by the own script, and the floorplan
targets (utilization 56.2%) on the ECO's placed database. The floorplan
check's wire-layer loop failed on that database with a method that it lacks,
since it had only ever read wireless placements; it now uses the wire
decoder and was seen to fail with the top layer set to M2.
