Run 15: area recovery trials on release 1.2 (not adopted)
=========================================================

Release 1.2's layout (run 13, signed off again in run 14) fails one own
check: the floorplan check reads 57.6% of the frozen core, against the
specification's 56% at RTL freeze, which the check holds with a point either
way (row release-1.2-utilization in
``signoff/pending``). Run 15 measured where the area goes and tried to give
setup slack back for area on the ECO's placement. Neither trial reached the
band, and both stopped on an overflowed route, so release 1.2 is built as
before and the row stays open.

All of it ran in scratch folders beside the working copy on the machine of
run 14, from release 1.1's final database and sign-off parasitics and release
1.2's patch as its search makes it from the committed hints
(``build/eco2/patch``). The scripts are in commit c64fe29:
``flow/area_recovery.tcl`` and the section "Area recovery" of
``flow/eco2_functional.tcl``, which runs only with ``FLC_ECO2_AREA_RECOVERY``
set.

Where the area goes
-------------------

Counted as the floorplan check counts (cells, taps and macros, fill aside;
core 48,212 um2):

.. list-table::
   :header-rows: 1

   * - Layout
     - Area (um2)
     - Utilization
   * - release 1.0, detailed placement (the check's point for release 1.0)
     - 26,786.1
     - 55.6%
   * - release 1.0, final (clock tree, hold buffers and repairs added)
     - 27,219.7
     - 56.5%
   * - release 1.1, final
     - 27,155.1
     - 56.3%
   * - release 1.2, ECO placement (the check's point for release 1.2)
     - 27,793.4
     - 57.6%
   * - release 1.2, final
     - 27,832.5
     - 57.7%

Synthesis gives release 1.1's RTL 24,475.4 um2 and release 1.2's 24,969.5
um2 (the synthesis logs of both resyntheses), 494.1 um2 more, a point of the
core; the 786 new flops of the RTL take about 290 um2 of that as scan twins.
So even a patch that cost no more than synthesis says would leave about
57.2% on release 1.1's layout. The patch in fact adds 638 um2 against release
1.1's final layout: 14,117 patch cells (1,512 um2) and 857 flops under new
names (847 new, 10 renamed; 313 um2) in, 12,516 cells of the old cones (1,351 um2)
out, 1,876 repair buffers (170 um2) in, and 441 cells resized (-6 um2).

The check holds release 1.0 at its detailed placement, before the clock
tree, the hold buffers and the repairs after it, which add 0.9 of a point,
and holds the ECOs at their own placement, which carries all of these from
release 1.0. The check is left as it is.

Tries on release 1.2's routed database
--------------------------------------

First on ``build/eco2/10_final.odb`` in the layout tool's timer, every mode
and both corners loaded, on its extracted parasitics (the first two items)
or on the placement's estimate for every net (the third, which reads setup
7 ps worse before any change):

- The layout tool's power recovery (``repair_timing -recover_power 100``,
  also with the layout tool set to give spare slack to area, and with
  ``-skip_vt_swap``) changed no cell.
- Own downsizing (``recover_area`` in ``flow/area_recovery.tcl``: each cell
  off the clock network takes the smallest size of its kind and threshold
  that keeps 60 ps of setup slack at its outputs over every scene and 200 ps
  of slew): 5,038 cells, 113.2 um2, and the worst setup slack went from
  +7.5 to +7.2 ps. Allowing ``XOR2xp5`` and ``XNOR2xp5``, which the platform's settings bar
  to ease congestion, added 290 cells and 6.6 um2; they are not used.
- Removing repair buffers with spare setup slack all at once, with no bound
  on the loads that fall to the driver: 2,724 buffers went (228 um2) and the
  slow corner missed setup by 1.15 ns, since a tree's buffers put every load
  on its root. With at most 8 loads and one buffer a driver: 1,069 buffers
  (85.8 um2), -43 ps, which repair then recovered.

Trials in the stage
-------------------

The stage as committed, with ``FLC_ECO2_AREA_RECOVERY`` set, recovers area
after the placement's repair and before the placed database is saved, then
repairs slew, load and setup again where a mode misses. Both trials ran the
full route directly (the recipe tries the incremental route first).

.. list-table::
   :header-rows: 1

   * - Setting (hold margin, buffer slack, loads, size slack, rounds)
     - 25 100 8 40 2
     - 20 60 8 25 3
   * - hold buffers removed
     - 704 (56.4 um2)
     - 891 (72.0 um2)
   * - repair buffers removed
     - 1,263 (102.2 um2)
     - 1,411 (116.3 um2)
   * - cells downsized
     - 4,524 (100.1 um2)
     - 4,330 (95.9 um2)
   * - placed area after repair
     - 27,542.4 um2
     - 27,518.3 um2
   * - floorplan check
     - 57.1%, fails
     - 57.1%, fails
   * - setup on the placement's estimate (run 13: +2.5 ps)
     - +1.4 ps
     - +1.3 ps
   * - first full route
     - 2 gcell edges over capacity; passed in the second try
     - passed
   * - setup on the global routes
     - -39.8 ps, +1.3 ps after repair
     - -62.0 ps (TNS -1,677 ps)
   * - where the stage stopped
     - after detailed routing (+9.6 ps setup, -0.3 ps hold), the repair's
       incremental route: 7 gcell edges over capacity at x 133 to 138 um,
       y 34 to 43 um
     - the repair on the global routes: 1 gcell edge over capacity at
       x 134.5 um, y 38.2 um

Run 13's build with the same patch routed fully in its first try and met
setup by +13.7 ps after routing. The edges that overflowed in both trials lie
in the cluster where run 13's incremental route overflowed
(``eco2_run13_incremental_route_congestion.png``): the first trial's are in
``eco2_run15_repair_route_congestion.png``, drawn from its placed DEF and
congestion report as the stage's recipe draws them.

The incremental route, tried again
----------------------------------

The stage gives up an incremental route at once when more than 50 gcell
edges are over capacity, so run 13's 75 edges went straight to the full
route (row release-1.2-incremental-route). A copy of the stage in a scratch
folder with that bound at 100 (area recovery off) spread the new cells away
from the overflowed edges and routed again: 75, 60, 18, 18, 6, 5, 5 and 4
edges in its eight tries, so it stopped. The edges of its last try and of
both area trials lie at x 133 to 138 um, y 26 to 44 um, along the west edge
of the in-flight SRAM ``u_inflight.u_records_high`` (placed at x 137.8 um, y
34.6 um), whose 264 pins there now feed the descriptor beats as well as the
notice walk; the fourth edge of the last try is at x 100.3 um, y 43.9 um. The
bound stays at 50.

Decision
--------

Release 1.2 is built without area recovery, as in runs 13 and 14: the
setting is off unless the environment sets it, and with it off the stage
gives run 13's layout byte for byte (below). The row
release-1.2-utilization stays open with these figures. What could close it
is an RTL with fewer new flops (the send queue's 48 places of 10 bits are
the largest part, 480 of the 786), not more recovery on this layout: 0.5 of a
point was the most that held setup on the placement, and it cost the route.

Identity check
--------------

With ``FLC_ECO2_AREA_RECOVERY`` unset, the stage at this record's commit,
full route, in a scratch folder: ``11_eco2_placed.def`` and ``11_eco2.def``
equal the working copy's (runs 13 and 14) byte for byte (md5 0e567c88 and
ec5bbdbb); cells added 17,348, removed 12,506, resized 485, moved 535, setup
+13.7 ps and hold +6.2 ps after routing, as in run 13. The stamp of release
1.2's layout now covers ``flow/area_recovery.tcl``. ``make eco2-layout`` in
the working copy at commit 518a713 then ran release 1.1's stage and release
1.2's again (the incremental route failed as before, the full route passed)
and wrote the same final DEFs byte for byte: release 1.1's e976b590 and
release 1.2's ec5bbdbb, as in run 14.
