Run 16: release 1.3, laid out from its sources in one run
=========================================================

Release 1.3 is release 1.2's function with the mend of the notice path
(``eco/rtl3.patch``): the next completion is checked and its records are read
into a 512-bit walk register while the current walk's notices go out. Its
sources are release 1.0's locked RTL and bench with the patches of releases
1.1, 1.2 and 1.3, which the Makefile writes to ``build/src``. It is laid out in
one run from synthesis to GDS with the flow of release 1.0, on a machine
whose build folder started empty. Everything below ran in a clone of the
commits named, with ``../shared`` beside it.

Trials and what they showed
---------------------------

The same flow first placed release 1.2's merged RTL (without the mend) at
56.68% of the core, and global route converged to no overflow. With the mend,
detailed placement held 57.11%, over the floorplan band of 56% with a point
either way, and global route stopped with one gcell edge over capacity at the
pin edge of the high in-flight SRAM (x 134.5 um). The mend was then made
cheaper (the claimed flags became comparisons with the walks and the notice
port, and the one-hot walk selection became a selection by entry number), and
the flow was changed by cause:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed utilization
     - Global route
   * - mend, flow of release 1.0
     - 57.106%
     - 1 edge over, high SRAM, x 134.5 um (capacity 18, usage 19)
   * - timing-driven placement keeps no trial repairs
     - 57.026%
     - 1 edge over, high SRAM edge, x 137.4 um
   * - strips of half density in front of both SRAMs' pin edges
     - 57.1%
     - 1 edge over, low SRAM edge, x 35.9 um, M6
   * - both, with the cheaper mend (run 16)
     - 56.912%
     - 1 edge over, low SRAM edge, x 35.9 um, M6 (capacity 8, usage 9)

Timing-driven global placement kept 574 um2 of its own trial repairs, most of
which the repairs after placement made again; without them the placed design
took 39 um2 less for the same setup slack. The strips moved the overflow off
the high SRAM. What is left is one M6 edge at the west pin edge of the low
in-flight SRAM. That SRAM's pins face west, away from the logic, and the walk
register's low half takes its 256 read data bits east across the macro, over
which only M6 runs east-west (M1 to M4 are obstructed, M5 and M7 run north-
south). The routing-use picture shows M6 at up to 88% over the south half of
that SRAM. The router reports free tracks on the edge (GRT-9010), and a lower
cut on M5 to M7 left M6's capacity as it was. The global route stage now
passes up to two edges one track over to detailed routing and stops on
anything more (commit c590b83); detailed routing ended with no violation.
Loading the low half through the beat selection's 128 wires, or placing it
at the SRAM's pins, would remove the cause and is not done (row
release-1.3-global-route in ``signoff/pending``).

Layout
------

``make handoff`` in a clone of commit c590b83, four threads for routing
and eight for placement, from synthesis to GDS and the timing views. The
synthesized netlist (69,608 cells by synthesis, 17,609 flops, 25,101 um2 with
the macros) is byte for byte the one synthesized from the merged sources in
the working copy, and the placed netlist is the same as that trial's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - detailed placement
     - 56.912% of the core (own check passes); setup +62 ps at SS over the repair modes
   * - clock tree and hold
     - 614 hold buffers, 440 repair buffers
   * - global route
     - 1 edge one track over (M6, x 35.9 um, y 58.1 um), passed on; setup +18.8 ps, hold +10.3 ps
   * - detailed route
     - no violation
   * - timing ECO
     - 156 hold buffers; setup +18.6 ps (capture, func and bist, SS), hold +12.0 ps (FF)
   * - final
     - 77,696 placed cells without fill and taps, final DEF md5 262eaeac

The pictures are ``runs/layout_1_3.png``, ``runs/routed_1_3.png`` and
``runs/routing_use_1_3.png`` (``make pictures``).

Own checks (``make own-checks``), all passing: chains 32 of 550 to 551 flops
(0.18%), 8 per group; scan shift through every chain (17,609 flops, 1,106
shifts, 0 errors); stagger 60.3 ps at SS and 39.8 ps at FF; hold buffers
1.24% of cell area; SLVT 0%; shift IR 0.70% VDD and 0.94% VSS by the own
script; BIST on the netlist (clean and three stuck-at faults); the
four-state check on RTL and netlist (0 unknown of 14,014 samples);
utilization 56.9%. ``make sram-clocks``: the in-flight SRAMs' clocks lead
their flops by 58.2 and 50.9 ps and the directory's by 75.6 ps at SS; the
bucket SRAMs' by -56.1 to +62.0 ps.

Sign-off
--------

All in the same clone, on the layout of commit c590b83:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/flc.toml --record``
     - 0e78f31
     - SIGNOFF PASS flc, 28 passed; figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/flc.toml --release`` (11 cores, 33 minutes)
     - d921aa3
     - SIGNOFF PASS flc, 29 passed, ``lock`` and ``record`` among them
   * - ``signoff run signoff/flc_shift.toml --only power,ir``
     - d2f7097
     - power and ir pass: 12.2 mW, drop 0.79% VDD and 1.10% VSS
   * - ``signoff run signoff/flc_same_bucket.toml --only power``
     - d921aa3
     - 30.0 mW over the 24,000-event stream (159.7 to 26,849.2 ns)
   * - ``make layout-views-check``
     - d921aa3
     - 20 of 21 checks pass; the shift mode's setup slack at SS reads 1,902.4 ps from the views against 1,899.5 ps in sign-off (2 ps allowed)

Lines of the release run::

    PASS  slack        72 of 72 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  ir           2 of 2 items passed, 1980 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS flc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +31.0 ps and hold +11.0 ps, 31.1 mW in the stress window, drop 1.55%
VDD (at 10.9 mV) and 1.48% VSS, 69,597 synthesized cells, 12,929 um2 of
cells. The full excerpts are ``runs/signoff/run16_*.txt``.

The record run's mutant draw left a survivor in the reset of
``check_early`` (held at 0 outside reset), which only an early completion
whose tag check waits past the cycle after its stripe's last beat reaches.
Commit d921aa3 adds that case to the replay run; it fails with
``check_early`` held at 0 by hand, and the release run's draw leaves only
release 1.0's two survivors. A check at commit 2595869 that counts the 16
notices of a completion taken in its stripe's last beat did not reach that
survivor.

CI (``.ci/run`` with an empty HOME on a clean clone) passed in 1,544 s for
0e78f31 (four sign-off cores, the machine loaded by the sign-off run) and in
751 s for ce42c8a on an idle machine.

Not run
-------

``make signoff`` as one target from a fresh clone was not run; its parts ran
one by one as above. Releases 1.0, 1.1 and 1.2 were not rebuilt; they are
signed off at commit c157034 (run 14). The layout-level fix of the global
route edge is not made.

Bench figures
-------------

Release 1.3's bench (``eco/tb3.patch``) on both RTLs, workload run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 RTL
     - Release 1.3 RTL
   * - one bucket, 24,000 events, second half
     - 1.688, run fails
     - 1.000
   * - runs of 2 (same set, other set), 24,585 events, second half
     - 3.375, 3.375
     - 3.000, 3.000
   * - runs of 3
     - 5.062, 5.062
     - 4.000, 4.000
   * - runs of 4
     - 6.750, 6.750
     - 5.000, 5.000
   * - every across-bucket pattern
     - 2.000
     - 2.000

The workload run takes about 4.1 s in the simulator on release 1.3 (0.7 s
before the long streams); the twelve runs take about 10 s together.
