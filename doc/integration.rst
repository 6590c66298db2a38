Integration notes
=================

The flush coalescer (top module ``flc``) sits between the DRAM cache's tag
pipeline on its west edge and the flash back-end on its east edge, with APB,
clocks, scan and memory BIST on its south edge. This page lists what the chip
must supply to it and what each neighbour must do. What the ports show is
given in the interface page (Interface of the flush coalescer), and how the
block works in the specification (Flush coalescer specification).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Supply
     - Notes
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - runs in functional, capture and BIST modes, stopped in shift
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - runs in functional and BIST modes. In test mode the APB flops run on ``core_clk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 200 MHz from the chip's test controller
     - run only in shift, rising at 0, 1.25, 2.5 and 3.75 ns of each 5 ns period
   * - ``core_rst_n``
     - asynchronous, active low
     - low for at least 40 ns and 36 ``core_clk`` cycles with ``core_clk`` running, and longer where the back-end rule below asks for it
   * - ``apb_rst_n``
     - asynchronous, active low
     - low for at least 4 ``apb_clk`` cycles with ``apb_clk`` running

Both resets are synchronized inside the block and act synchronously, so the
clock of each domain must run while its reset is low. Either reset can be
applied alone. While ``core_rst_n`` is low and for up to 4 cycles after it
rises, no functional port accepts or offers a transfer.

The supply enters through bumps on a 50 um grid across the block, alternating
VDD and VSS, over pads on M9. The block's IR figure covers only the drop from
those pads to its cells, so the chip's own share of the limit (package, bumps
and chip grid) has to be budgeted separately.

DRAM cache
----------

The cache drives the two event streams and takes the notices. It must do the
following.

- Drive ``notice_ready`` independently of ``dirty_ready`` and ``inval_ready``.
  The block holds its event streams while a full bucket waits for an in-flight
  entry, and that entry is freed only when its notices are taken, so a cache
  that waits for event readiness before taking notices can deadlock both sides.
- Take a notice's action in the cycle of its transfer. The action of a waiting
  notice can change until then.
- Treat a clean notice for a page as stays dirty when a dirty event for that
  page was accepted in the 6 cycles before the notice transferred. A notice
  that transfers in cycle T reflects every event accepted in cycle T-7 or
  earlier, and may or may not reflect later ones.
- Not offer an event for a page while an older event for the same page still
  waits on the other stream, unless it wants the invalidate first. When both
  streams transfer in one cycle, the invalidate is taken first.
- Act on each notice as the table below says. A requeue notice asks for a new
  dirty event for the page, because its program failed and no other event has
  queued it again.

.. list-table:: Notice actions
   :header-rows: 1

   * - Action
     - The cache
   * - clean
     - marks the page clean, if its frame still holds that page
   * - stays dirty
     - keeps the page dirty, since a later dirty event has already queued it
   * - dropped
     - does nothing, because the page was invalidated
   * - requeue
     - keeps the page dirty and sends a new dirty event for it

A core reset and a BIST run both empty every open bucket without sending a
notice. The pages in those buckets are then no longer queued, although the
cache still counts them as dirty and queued. Before either, the cache side
should stop its event streams, start a flush (``CTRL.flush``), and wait until
``STATUS`` shows ``flush_busy`` clear and no entry in flight, or else reset its
own record of queued pages together with the block.

Flash back-end
--------------

The back-end takes descriptors and returns completions. It must do the
following.

- Return exactly one completion for each descriptor, with the tag of its
  header, and none for a tag that it was never sent. A repeated completion is
  dropped while its entry is free, but once the entry has been reused four
  times its tag matches again.
- Take a descriptor as five beats, with ``desc_last`` on the fifth.
- Keep ``core_rst_n`` low, when the block is reset, until it has finished or
  cancelled every stripe sent before the reset and will send no completion for
  any of them. After a core reset the in-flight table restarts and a new stripe
  can receive the tag of an old one, so an old completion would clean pages
  that were never programmed.

The block takes the next completion only after the last notice of the
previous one has transferred, so ``cpl_ready`` can stay low for as long as the
cache holds ``notice_ready`` low.

Test controller
---------------

The chip's test controller drives the mode pins, the shift clocks, the chains
and BIST. It must do the following.

- Change ``test_mode`` and ``scan_en`` only while every clock is stopped. The
  block's timing treats both as constants in each mode.
- Deliver the four shift clocks at the pins at 200 MHz, each rising 1.25 ns
  after the previous one. The block holds the stagger at its flops within
  100 ps of 1.25 ns for clocks that arrive at the pins exactly so. Any error at
  the pins adds to that figure.
- Shift chains 8g to 8g+7 (``scan_in`` and ``scan_out`` bits) with
  ``shift_clk<g>``, on the rising edge. The scan description handed over with
  the netlist gives every chain's length and order.
- Raise ``mbist_en`` only with ``test_mode`` low and no stripe in flight
  (``STATUS`` bits 6:0 zero), after the flush described above, and with
  ``core_clk`` and ``apb_clk`` running. Wait for ``mbist_done``, read
  ``mbist_fail``, and then lower ``mbist_en``, which clears both and restarts
  normal operation with every bucket empty.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - west
     - DRAM cache
     - ``dirty_*``, ``inval_*``, ``notice_*``
   * - east
     - flash back-end
     - ``desc_*``, ``cpl_*``
   * - south
     - APB, clocks and the test controller
     - ``apb_*``, ``core_clk``, ``core_rst_n``, ``shift_clk*``, ``scan_*``, ``test_mode``, ``mbist_*``

The north edge has no pins. Each shift clock pin sits on the south edge below
the strip of flops that it clocks. The floorplan stage writes the pin
order of each edge, with layer and position, for the neighbour on that edge:
``doc/pin_order/west.txt`` for the DRAM cache side, ``doc/pin_order/east.txt``
for the flash back-end and ``doc/pin_order/south.txt`` for the APB master, the
clock and reset sources and the test controller. ``make pin-order`` copies
them from the build.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - routed layout of the block, merged with the kit's cell layouts
   * - LEF
     - outline, pins on the edges above, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - block timing at SS and FF, written from the functional mode's constraints
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - one file per mode (``func``, ``shift``, ``capture``, ``bist``)
   * - scan description
     - 32 chains with their shift clock, length and flop order
   * - IR results
     - static drop per rail for the functional and the shift workload, with the power each was run at

The SRAM macros have typical-only timing views, so every timing figure and
view that rests on them is an estimate. ``make views`` builds these views
under ``build/flc`` (``10_final.gds``, ``10_final.lef``, ``10_final_ss.lib``,
``10_final_ff.lib``, ``10_final.v``, ``10_final.spef``, ``10_final.<mode>.sdc``,
``scan_chains.txt``); run 05 built them. The IR results are in the sign-off
report of the functional workload and in the own shift IR check.
