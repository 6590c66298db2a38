Run 14: make signoff from a fresh clone, three releases
=======================================================

Run 14 cloned commit 693fe45 into a folder of its own, with ``../shared``
beside it and an empty build folder, and ran ``make signoff`` as one target
on the machine of run 13. It built release 1.0 from the RTL to GDS, signed it
off with ``--release``, ran the shift workload's power and IR, the own checks,
the views and their read-back and the reports, then built release 1.1 by its
functional ECO and ran ``make eco-signoff``, then built release 1.2 by its
functional ECO on release 1.1's layout and ran ``make eco2-signoff``. The
sign-off runs went one after the other, as the target runs them.

The patch searches
------------------

Before the run, the patch searches of both ECOs were made repeatable. The
equivalence proof reports other differences and suspects from run to run on
the same inputs (two runs of release 1.2's first round reported 18 and 21
differences with four threads, and 71 and 76 with one thread on a loaded
machine; the cone scripts repeat byte for byte on the same patterns). So a
search ended in another patch from build to build: release 1.1 had 1,677
cells in runs 09 and 10 and 1,664 in run 12, release 1.2 14,831 and 14,823
cells in two builds of run 13. A fresh clone would have built layouts other
than the ones that ``[frozen]`` tables and recorded figures describe.

Commits c2420bb to dd86291 add hints: ``scripts/eco_patch_hints.py`` merges
the patterns (and, for release 1.2, the suspected cells) of every round of a
search, and the first round of the next search starts from them.
``eco/eco_patch_hints.json`` holds the 28 rounds of the search that built
release 1.1's signed-off layout (run 12; 543 patterns), and
``eco/eco2_patch_hints.json`` the 12 failing rounds of the search that built
release 1.2's (run 13; 684 patterns, 94 cells). Both were checked in a scratch
folder to give their search's ``patch.tcl`` and patched netlist byte for byte.
The release 1.2 stage, run again in the working copy on the same patch,
wrote the same ``11_eco2.def`` byte for byte (md5 ec5bbdbb).

The same commits change two comments of the directory in
``eco/rtl2.patch`` (stage 2 keeps an event for two cycles, not a slot); the
resynthesized netlist is the same byte for byte.

Results
-------

``make signoff`` ran from 22:21 to 02:45 UTC: 263 minutes of wall time
and 1,146 minutes of processor time (1,122 user, 24 system). It exited
non-zero (make's exit 2) for one reason only: release 1.2's own floorplan
check failed on utilization (57.6% against 56% with 1% either way), the open
row release-1.2-utilization of ``signoff/pending``. Every other part passed.
Lines of its log are in ``runs/signoff/run14_make_signoff.txt``::

    SIGNOFF PASS flc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS flc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: 1 failures in .../build/eco2/11_eco2_placed.odb
      utilization 0.576, target 0.56
    make signoff exit 2 after 263 min

With ``../shared`` beside the clone, sign-off's ``lock`` check ran and passed
in all three runs (in run 10 it was not applicable). Each of the three runs
had ``--release``, so ``record`` passed too: every main figure within 2% of
``runs/signoff.csv``.

Both patch searches proved their patch in the first round from the committed
hints (release 1.1: 1,664 cells as in run 12; release 1.2: 14,823 cells as in
run 13), and the clone's final DEFs equal the working copy's byte for byte:
release 1.0 (md5 d17ed702), release 1.1 (e976b590) and release 1.2
(ec5bbdbb, the layout of run 13). Release 1.2's incremental route overflowed
75 gcell edges again and the stage fell back to the full route, as in run 13.
Both frozen-exception checks passed: release 1.1, 2,070 removed and 579 moved
cells; release 1.2, 12,516 removed, 535 moved and 857 added flops.

.. list-table:: Results of make signoff (run 14)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - sign-off, ``--release``
     - SIGNOFF PASS flc, 29 passed
     - SIGNOFF PASS flc-eco, 30 passed
     - SIGNOFF PASS flc-eco2, 30 passed
   * - setup and hold slack (sign-off)
     - +21.3 ps, +12.4 ps
     - +46.6 ps, +10.8 ps
     - +15.7 ps, +4.9 ps
   * - power and drop, stress window
     - 31.09 mW, 1.56%
     - 31.13 mW, 1.58%
     - 32.20 mW, 1.55%
   * - shift workload, power and IR (sign-off)
     - 11.63 mW, 1.08%, both passed
     - 11.62 mW, 1.08%, both passed
     - 12.39 mW, 1.11%, both passed
   * - frozen exceptions (``--check``)
     - not applicable
     - PASS
     - PASS
   * - scan shift through every chain
     - 32 chains, 16,273 flops, 0 errors
     - the same
     - 32 chains, 17,109 flops, 1,088 shifts, 0 errors
   * - four-state check, RTL and netlist
     - 0 unknown of 14,014 samples, each
     - the same
     - the same
   * - BIST on the netlist
     - clean, fails on each of three faults
     - the same
     - the same
   * - hold buffers, SLVT
     - 1.62%, 0%
     - 1.63%, 0%
     - 1.83%, 0%
   * - stagger at SS and FF
     - 45.1 ps, 28.1 ps
     - 44.7 ps, 29.2 ps
     - 67.3 ps, 33.1 ps
   * - shift IR, own script
     - 0.68% VDD, 0.93% VSS
     - 0.67% VDD, 0.92% VSS
     - 0.69% VDD, 0.94% VSS
   * - floorplan targets
     - met, utilization 55.6%
     - met, 56.2%
     - FAIL, 57.6% (open, ``signoff/pending``)
   * - views read back
     - 21 passed
     - 21 passed
     - 21 passed

Every figure of release 1.0 equals run 10's; release 1.1's equal run 12's
sign-off (setup and hold) and release 1.2's run 13's, as the layouts are the
same. The rates of every pattern are those of the README's Release 1.2 table
(sign-off goals of each run: all met for release 1.2).

What was not run
----------------

- ``make reports`` ran for release 1.0 only, as the target runs it; the
  reports and pictures of releases 1.1 and 1.2 were not drawn again, since
  the layouts are the same as those of runs 10 and 13, whose pictures are in
  ``runs/``.
- The same-bucket phase power was not measured again (outside ``make
  signoff``); run 13's 29.7 mW stands for the same layout.
- The working copy's release 1.1 patch folder was rebuilt by hand from the
  hints during this session, after a ``make eco2-layout`` that had started
  before the hints were committed ran the old search and was stopped; the
  clone, not the working copy, is the record of this run.
