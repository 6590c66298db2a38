Run 10: make signoff from a fresh clone, both releases
======================================================

Run 10 cloned commit a74cebd into a folder of its own with an empty build
folder and ran ``make signoff`` as one target on a newly provisioned
machine. It built release 1.0 from the RTL to GDS (``make handoff``), signed
it off with ``--release``, ran the shift workload's power and IR, the own
checks, the views and their read-back and the reports, then built release
1.1 by the functional ECO and ran ``make eco-signoff`` on it. The target
exited 0 after 144 minutes (579 minutes of processor time). Lines of its log
are in ``runs/signoff/run10_make_signoff.txt``::

    SIGNOFF PASS flc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS flc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone had no ``../shared`` beside it, which is how the project must
build, so sign-off's ``lock`` check had nothing to compare with and was not
applicable in both runs; the other checks are the same as run 09's, where
``lock`` passed (29 and 30 passed). ``lock`` was run again on its own in the
working copy at commit 47ebdfb, with ``../shared`` beside it, and passed for
both configurations; the locked files are the same in both commits.

Both layouts equal the working copy's, which was also built from an empty
build folder in this session (``make handoff eco-layout``, 18 minutes): the
DEFs are byte for byte the same, and the GDS files differ only in the date
fields of their library and structure headers (compared record by record by
a throwaway script that is not part of the project). Every sign-off figure
equals run 09's.

.. list-table:: Results of make signoff (run 10)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - sign-off, ``--release``
     - SIGNOFF PASS flc, 28 passed
     - SIGNOFF PASS flc-eco, 29 passed
   * - setup and hold slack (sign-off)
     - +21.3 ps, +12.4 ps
     - +19.4 ps, +7.8 ps
   * - power, stress window (sign-off)
     - 31.093 mW
     - 31.037 mW
   * - shift workload, power and IR
     - 11.629 mW, both passed
     - 11.592 mW, both passed
   * - frozen exceptions (``--check``)
     - not applicable
     - PASS: 2,090 removed and 115 moved cells, as listed
   * - scan shift through every chain
     - 32 chains, 16,273 flops, 0 errors
     - the same
   * - four-state check, RTL and netlist
     - 0 unknown of 14,014 samples, each
     - the same, patched RTL and ECO netlist
   * - BIST on the netlist
     - clean, fails on each of three faults
     - the same
   * - hold buffers, SLVT
     - 1.62%, 0%
     - 1.63%, 0%
   * - stagger at SS and FF
     - 45.1 ps, 28.1 ps
     - 44.2 ps, 28.7 ps
   * - shift IR, own script
     - 0.678% VDD, 0.928% VSS
     - 0.672% VDD, 0.922% VSS
   * - floorplan targets
     - utilization 55.6%
     - 56.2% on the ECO's placed database
   * - views read back
     - 21 passed
     - 21 passed

After ``make signoff``, the clone was brought to commit 47ebdfb, which
adds ``make eco-reports`` and the same-bucket targets without touching any
stage, and ran ``make eco-reports`` there: the stamps held, so nothing was
rebuilt, and the reports of release 1.1 were drawn from run 10's sign-off
runs.

Reports of release 1.1
----------------------

- Routing use: ``runs/routing_use_1_1.png``. The busiest tiles are 92%,
  89% and 89% on M6, all in the channel between the bucket SRAMs and the
  in-flight SRAMs, as in release 1.0 (91%, 90%, 89% on M6). The ECO's
  global route ended with one gcell edge over capacity, on M6 at (36, 71)
  um by the west in-flight SRAM's north-west corner (capacity 7, usage 8),
  where release 1.0's global route had none; the detailed route closed it
  and sign-off's routing and DRC checks passed. The ECO stage has no stop
  on the global route's overflow, unlike release 1.0's global route stage,
  so its detailed route started with that edge over.
- Stripes: 501 descriptors for 8,000 dirty events in release 1.1's stress
  window (9,645.5 to 29,661.5 ns), one per 16.0 insertions, the same count
  as release 1.0 (``make eco-reports``, access count on the patched bench).
- Drop maps: 1.57% VDD and 1.45% VSS in the stress window, 0.78% and 1.08%
  in shift, equal to sign-off's.

Same-bucket power of release 1.1
--------------------------------

``make eco-same-bucket`` ran ``flc-eco-same-bucket``
(``signoff/flc_eco_same_bucket.toml``, power only) in the working copy at
commit 47ebdfb on the same ECO layout: 23.814 mW over 96.7 to 1,236.5 ns, the
phase that the patched bench prints. ``make same-bucket`` gave release 1.0
23.873 mW, as in run 09. Both stay below the stress window (31.04 and 31.09
mW), so sign-off's power and IR on the stress window stand for both
releases. Excerpts: ``runs/signoff/run10_flc_eco_same_bucket.txt`` and
``run10_flc_same_bucket.txt``.

Not done in run 10
------------------

- The clone ran ``make signoff`` at a74cebd; the commits after it change the
  documents, the reports' make variables and the same-bucket targets, and
  no stage, constraint or existing sign-off configuration; they add
  ``signoff/flc_eco_same_bucket.toml``.
- ``make eco-reports`` and the same-bucket runs are not part of ``make
  signoff``.
