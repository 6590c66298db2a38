Runs
====

One row for each run that decided something. Timing is the worst slack in
ps over the functional modes at SS for setup and over every mode at SS and
FF for hold, from the flow's own reports unless a sign-off run is named.
Figures that rest on the SRAMs' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 first synthesis
     - 3c2768d
     - synthesis (64 entries)
     -
     -
     -
     -
     -
     - 76,650 cells
   * - 02 trial placement
     - working tree after 977dde9
     - detailed placement
     - -23.7
     - -1,955
     - +8.2
     -
     -
     - 11,183 before the scan swap
   * - 03 first full pass
     - d6ec3ae
     - global route, stopped on one edge over capacity
     - +59 at placement
     - 0
     -
     - 1 edge
     -
     -
   * - 04 renamed clock nets
     - ad03fe2
     - GDS
     - +23.4
     - 0
     - +12.7
     - 0
     - 0 router, 132 deck (M4.S.2)
     - 12,328
   * - 05 first whole sign-off
     - c55d3bf (layout), 6f604cd (GDS)
     - GDS and sign-off
     - +21.3 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 12,328 (cells), 50,167 die
   * - 06 whole sign-off with record
     - 2ca4cef (configuration), layout rebuilt from it
     - sign-off: SIGNOFF PASS for flc
     - +21.3 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 12,328 (cells), 50,167 die
   * - 07 fresh clone, stress window
     - d03c0e6, from a fresh clone
     - sign-off: FAIL on record only (figures moved from run 06's)
     - +21.3 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 12,328 (cells), 50,167 die
   * - 08 release 1.0
     - 8ede64c, from a fresh clone
     - sign-off: SIGNOFF PASS for flc (29 passed), make signoff exit 0 in 80 minutes
     - +21.3 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 12,328 (cells), 50,167 die
   * - 09 release 1.1, functional ECO of release 1.0
     - d0ade3e, empty build folder in the working copy
     - sign-off: SIGNOFF PASS for flc (29 passed) and flc-eco (30 passed), both --release
     - +19.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - release 0; the ECO's global route 1 edge (M6), routed clean
     - 0
     - 12,218 (cells), 50,167 die
   * - 10 make signoff, both releases
     - a74cebd, from a fresh clone
     - sign-off: SIGNOFF PASS for flc (28 passed) and flc-eco (29 passed), both --release, lock not applicable; make signoff exit 0 in 144 minutes
     - +19.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - as run 09
     - 0
     - 12,218 (cells), 50,167 die
   * - 11 release 1.2, RTL, bench, model; ECO stage attempted
     - c09c395 (RTL and bench), b1a9ef2 (ECO stage)
     - patched RTL: bench, coverage and mutants pass in sign-off (--only); ECO stage stopped at global route
     -
     -
     -
     - incremental route 4,790 edges, full route 3 to 7 edges
     -
     - 68,943 synthesized cells
   * - 12 release 1.2 layout; all three layouts rebuilt on a new machine
     - de4f6c9 (layout), from an empty build folder in the working copy
     - sign-off: FAIL for flc-eco2 on goals only (28 passed, with --record); release 1.1 rebuilt: SIGNOFF PASS flc-eco (30 passed, --release); release 1.0 rebuilt: SIGNOFF FAIL flc, 27 passed, drc and lvs not run for want of its GDS
     - +22.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     - incremental route 106 edges, stopped; full route 1, 1, 1, 0 edges in four tries
     - 0
     - 12,924 (cells), 50,167 die
   * - 13 release 1.2 without the two-cycle slots
     - b16ee3c (layout), in the working copy on the layouts of run 12
     - sign-off: SIGNOFF PASS flc-eco2 (30 passed, --release, record among them); every goal met, runs of 2, 3, 4 at 3, 4, 5 cycles
     - +15.7 (sign-off)
     - 0
     - +4.9 (sign-off)
     - incremental route 75 edges, stopped; full route passed in its first try
     - 0
     - 12,941 (cells), 50,167 die
   * - 14 make signoff, three releases, fresh clone
     - 693fe45
     - make signoff from an empty build folder: SIGNOFF PASS flc (29), flc-eco (30), flc-eco2 (30), all with --release; the same three layouts byte for byte; exit non-zero only on release 1.2's utilization (57.6%); 263 minutes
     - +21.3, +46.6, +15.7 (sign-off)
     - 0
     - +12.4, +10.8, +4.9 (sign-off)
     - release 1.2: incremental route 75 edges, full route passed
     - 0
     - 12,328, 12,263, 12,941 (cells)
   * - 15 release 1.2 area recovery trials
     - c64fe29
     - ECO placement with area recovery, two settings: 57.1% of the core both times (own check fails); the route then overflowed (7 and 1 gcell edges), so not used; with it off the stage gave run 13's DEF again
     - +9.6 after detailed routing (first setting), -62.0 on global routes (second)
     - 0
     - -0.3 after detailed routing (first setting)
     - 2 edges in the first full route, then 7 in the repair's route; 1 in the second setting's repair route
     -
     - 12,650 and 12,626 placed (run 13: 12,901 placed)
   * - 16 release 1.3
     - c590b83 (layout), 0e78f31 and later (sign-off)
     - GDS and sign-off: SIGNOFF PASS flc with --record (28 passed) and SIGNOFF PASS flc with --release (29 passed); placed at 56.9% of the core
     - +31.0 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 1 edge one track over (M6, low in-flight SRAM pin edge), passed to detailed routing
     - 0 router, sign-off drc passed
     - 12,929 (sign-off), 69,597 synthesized cells

Records: ``16_release_1_3.rst``, ``01_first_synthesis.rst``, ``02_trial_placement.rst``, ``03_first_full_pass.rst``
(runs 03 to 05), ``07_closure_and_release.rst`` (runs 07 and 08), ``09_release_1_1_eco.rst`` (run 09), ``10_make_signoff_fresh_clone.rst`` (run 10), ``11_release_1_2_rtl.rst`` (run 11), ``12_release_1_2_layout.rst`` (run 12), ``13_release_1_2_without_slots.rst`` (run 13), ``14_make_signoff_three_releases.rst`` (run 14), ``15_release_1_2_area_recovery.rst`` (run 15). Pictures of run 08: ``layout.png``
(floorplan), ``routed.png``, ``routing_use.png`` and the drop maps ``ir_*.png``. Pictures of run 09: ``layout_1_1.png`` and ``routed_1_1.png``; of run 10: ``routing_use_1_1.png``; of run 11: ``eco2_incremental_route_congestion.png`` and ``eco2_full_route_congestion.png``; of run 12: ``eco2_run12_incremental_route_congestion.png``; of run 13: ``layout_1_2.png``, ``routed_1_2.png``, ``routing_use_1_2.png`` (replacing run 12's) and ``eco2_run13_incremental_route_congestion.png``; of run 15: ``eco2_run15_repair_route_congestion.png``; of run 16: ``layout_1_3.png``, ``routed_1_3.png`` and ``routing_use_1_3.png``. ``signoff.csv`` holds the figures of the last recorded sign-off of each configuration (flc from run 16, release 1.3, flc-eco from run 09 with its slack renewed in run 12, flc-eco2 from run 13).
