Release 1.1: way bypass in the directory
========================================

Release 1.0 takes one event per two cycles across buckets only while the
buckets lie in different directory sets. Two keys of one set sent in turn take
3.851 cycles per event in its workload run (design review F1), because stage 1
admits an event only when no other key of its set is at stages 3 and 4. The
specification's pipeline section already says that a lookup takes each way of
its set from the events in stages 3 to 6, so release 1.1 builds that and drops
the admission rule. It is made as a functional ECO of the routed release 1.0
database. The RTL and bench changes are patches in ``eco/``.

Pipeline change
---------------

An event of a new key enters stage 1 in an odd cycle behind an empty stage 2,
so when it reaches stage 2 the stage behind it (stage 3) is empty, and only
stages 4 and 5 can hold events of other keys that entered up to two slots
earlier. Stage 2 already takes the set's row from the pending result, which
holds everything that has left stage 5. The bypass adds the rest:

.. list-table:: Way bypass at stage 2
   :header-rows: 1

   * - Condition
     - Effect on the way choice
   * - an event of another key of the set at stage 4 or 5, not a no-op
     - its way is held: neither a hit nor free, whatever the row read shows
   * - an event of the same key at stage 3, 4 or 5
     - unchanged, the event joins that way
   * - a dirty event that finds no hit and no free way while a way is held
     - the event stays in stage 2 for one slot and chooses again
   * - ageing or flush operation
     - unchanged, it still waits while any key of its set is at stages 3 and 4

An ageing or flush operation at stage 4 or 5 holds its way in the same way,
because its key at those stages is that of the bucket that it issues.

A held way can be free in the row read (the event ahead allocated it) or show
this key's tag (the event ahead is evicting it), so both flags are masked. The
event ahead owns the way's tag, count and stamp until its result is written,
and the row that this event carries into stage 5 is replaced there by the
pending result, as in release 1.0, so the write-back holds both changes.

The one-slot wait covers eviction. A held way may be freed by its own event
(an invalidate that empties the bucket, a full bucket, an aged bucket), and
evicting another bucket in that case would issue a stripe that the
specification does not ask for. After one slot the events ahead have left
stage 5, so the second choice reads the pending result with no way held and
follows the rules of release 1.0. A kept event leaves stage 2 in an even cycle
like every other event of a new key, so its row read stays in an odd cycle: an
event of a new key that is in stage 2 in an odd cycle always stays, whatever
the bypass shows by then. While it is kept, stage 2 is full, so no read entry
and no operation enters stage 1 in the odd cycle of the wait. An event of the
same key could enter stage 1 behind it in any cycle, so that entry is blocked
from an early term (a bypass term at stage 2, or the odd cycle) whenever stage 2
may keep its event. That costs such an event one cycle. It also shifts the
parity of a run, so runs of three events of one key, in turn with another key
of the set, take six cycles a run, as in release 1.0. Runs of one event, and
one long run, keep their stated rates.

Ageing and flush operations are left as they are. They are rare, and letting
them pass would need the same masking for the due and flush ways.

Logic and timing
----------------

No flop is added. The change touches the stage 2 registers (valid, absorb and
written flags), the valid flag of stage 3, the way choice (two four-bit masks
on the hit and free flags) and the admission term that feeds the event queue's
ready. The bypass terms come from stage 4 and 5 flops (a 7-bit set compare and
a 16-bit key compare each), so they arrive early. The late term is the keep
condition, which needs the hit and free flags from the directory SRAM's read
data, and it drives four flops only: stage 2's valid, absorb and written flags
and stage 3's valid flag. The queue's ready takes only the early terms.

.. list-table:: Paths that the change lengthens, release 1.0 layout of run 08, slow corner, functional mode, worst setup slack from OpenSTA on its DEF and SPEF
   :header-rows: 1

   * - Path
     - Slack in release 1.0
     - Change
   * - into the stage 3 flops (way choice)
     - +76.2 ps
     - one AND gate on the hit and free flags
   * - into the stage 2 flops (valid, absorb and written among them)
     - +90.7 ps
     - new: the keep condition (hit and free reduced, and the bypass)
   * - into the intake flops (event queue's ready)
     - +98.6 ps
     - key conflict replaced by the early keep term (same depth)

Checks
------

The pipeline protocol model gets the bypass behind a constant and runs in
``make model`` with and without it. The bench patch makes the across-bucket
figure that sign-off judges the worst of one key per set and of two, three and
four keys of one set in turn, measured at steady state, and adds directed cases
for a key of the set that is written back, aged out, flushed or filled in the
same slot, and for a full set where a way frees just ahead of a new key. Release 1.1 is
signed off in its own configuration with a ``[frozen]`` table against the
release 1.0 database.

The ECO as built
----------------

``make eco-layout`` builds release 1.1 in ``build/eco`` from release 1.0's
final database (``build/flc/10_final.odb``), which it leaves as it is:

1. ``scripts/eco_sources.py`` applies the patches in ``eco/`` to a copy of
   the sources in ``build/eco/src``, and synthesis runs on that copy as it did
   for the release (``build/eco/resynth``).
2. The patch search (``scripts/eco_cones.py``, looped with the equivalence
   proof; ``tools/README.rst`` names the tools) finds the registers whose
   next state changed, 111 in the directory and 982 in the intake plus the
   directory SRAM's enable, and copies their new fan-in cones from the
   resynthesized netlist down to nets that the routed release layout already
   has. A release net is reused only if its cell computes the same function
   in the layout: the release's repair had flipped the nets of eleven
   inverters under their old names. The proof shows the release's
   synthesized netlist with the patch equal to the resynthesized netlist.
3. ``flow/eco_functional.tcl`` adds the cells, moves the register inputs,
   sweeps the logic that no longer drives anything, and places each new cell
   that takes over a register input where that input's old driver stood (the
   rest at the mean of their neighbours). It legalises with every unchanged
   cell locked, repairs setup on the placement without moving cells,
   removing buffers or touching the clock tree, routes, and repairs again
   only a mode that misses. The final stage, fill and GDS are the release's.

Two things differ from the plan. The intake's 982 queue registers changed
because the queue's write enable depends on the admission term, and the
copied cones keep the intake's multiplexers rather than only a new enable,
so the patch is larger than the change. And every signal net is routed
again, with the release's layer adjustments. An earlier incremental route of
the 3,785 patched nets, tried without those adjustments, overflowed by 10,714
global-route edges and left 14,782 violations; an incremental route with them
was not tried, since a full route of this block takes minutes. ``[frozen]``
therefore holds ports, pins, outline, placement and clock tree, not wires.

Placing the new register-input cells at their registers mattered: with every
new cell at the mean of its neighbours, they stood a median of 22 um from
their registers, and the global route missed setup by 384 ps after repair;
placed at the old drivers, it missed by 26 ps and the routed layout met.
