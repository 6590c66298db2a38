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
- Treat a clean notice for a page as stays dirty when there is a dirty event
  for that page accepted in cycles T-6 to T, or still offered, where T is the
  cycle in which the notice transfers. A notice reflects every event accepted
  in cycle T-7 or earlier, and may or may not reflect later ones.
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
     - if its frame still holds that page, keeps it dirty and sends a new dirty event for it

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

The block takes completions while the notices of earlier ones go out. Once a
checked completion waits behind the next walk, ``cpl_ready`` stays low until
the walk ahead has handed its last notice to the notice port, so it can stay
low for as long as the cache holds ``notice_ready`` low. It also stays low for
one or two cycles while the block starts a descriptor (interface, Completion).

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

The mode pins and clocks of each mode are below. Every pin not listed for a
mode is free in it, and a clock not listed is stopped (held low).

.. list-table:: Mode pins
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks running
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk``, ``apb_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``shift_clk0`` to ``shift_clk3``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``core_clk`` (the APB flops run on it too)
   * - ``bist``
     - 0
     - 0
     - 1
     - ``core_clk``, ``apb_clk``

A scan test goes through the modes in this order. The tester stops
``core_clk`` and ``apb_clk``, raises ``test_mode`` and then ``scan_en``, and
starts the shift clocks to load the chains. It stops the shift clocks, lowers
``scan_en``, and gives the capture pulses on ``core_clk``. It then stops
``core_clk``, raises ``scan_en`` again and shifts the response out while the
next pattern goes in. At the end it stops the shift clocks, lowers
``scan_en`` and then ``test_mode``, restarts the functional clocks and applies
both resets, because scan leaves every flop with pattern data. The testbench
leaves 20 ns between a clock stopping and a mode pin moving, and 5 ns between
a mode pin moving and the next clock edge.

The 32 chains are below. Every scan flop is an SDFH with only an inverted
output, so each stage inverts, and the output of a chain of odd length is the
complement of its input. The scan description in the hand-off views gives
every flop of every chain in order.

.. Table written by scripts/scan_description.py from the final netlist of release 1.3 (run 16)

===============  ================  ==============  ======
Scan in          Scan out          Shift clock     Length
===============  ================  ==============  ======
``scan_in[0]``   ``scan_out[0]``   ``shift_clk0``  550
``scan_in[1]``   ``scan_out[1]``   ``shift_clk0``  550
``scan_in[2]``   ``scan_out[2]``   ``shift_clk0``  550
``scan_in[3]``   ``scan_out[3]``   ``shift_clk0``  551
``scan_in[4]``   ``scan_out[4]``   ``shift_clk0``  550
``scan_in[5]``   ``scan_out[5]``   ``shift_clk0``  550
``scan_in[6]``   ``scan_out[6]``   ``shift_clk0``  550
``scan_in[7]``   ``scan_out[7]``   ``shift_clk0``  551
``scan_in[8]``   ``scan_out[8]``   ``shift_clk1``  550
``scan_in[9]``   ``scan_out[9]``   ``shift_clk1``  550
``scan_in[10]``  ``scan_out[10]``  ``shift_clk1``  550
``scan_in[11]``  ``scan_out[11]``  ``shift_clk1``  551
``scan_in[12]``  ``scan_out[12]``  ``shift_clk1``  550
``scan_in[13]``  ``scan_out[13]``  ``shift_clk1``  550
``scan_in[14]``  ``scan_out[14]``  ``shift_clk1``  550
``scan_in[15]``  ``scan_out[15]``  ``shift_clk1``  551
``scan_in[16]``  ``scan_out[16]``  ``shift_clk2``  550
``scan_in[17]``  ``scan_out[17]``  ``shift_clk2``  550
``scan_in[18]``  ``scan_out[18]``  ``shift_clk2``  550
``scan_in[19]``  ``scan_out[19]``  ``shift_clk2``  551
``scan_in[20]``  ``scan_out[20]``  ``shift_clk2``  550
``scan_in[21]``  ``scan_out[21]``  ``shift_clk2``  550
``scan_in[22]``  ``scan_out[22]``  ``shift_clk2``  550
``scan_in[23]``  ``scan_out[23]``  ``shift_clk2``  551
``scan_in[24]``  ``scan_out[24]``  ``shift_clk3``  550
``scan_in[25]``  ``scan_out[25]``  ``shift_clk3``  550
``scan_in[26]``  ``scan_out[26]``  ``shift_clk3``  551
``scan_in[27]``  ``scan_out[27]``  ``shift_clk3``  550
``scan_in[28]``  ``scan_out[28]``  ``shift_clk3``  550
``scan_in[29]``  ``scan_out[29]``  ``shift_clk3``  551
``scan_in[30]``  ``scan_out[30]``  ``shift_clk3``  550
``scan_in[31]``  ``scan_out[31]``  ``shift_clk3``  551
===============  ================  ==============  ======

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

Supply, bumps and IR drop
-------------------------

The block takes 20 bumps on a 50 um grid from the die's lower left corner,
the first row and column 25 um in, alternating VDD and VSS. Each bump lands on
a 20 um pad of the block's M9 straps, which the LEF gives as the block's
supply pins.

.. list-table:: Bump map (bump centres in um)
   :header-rows: 1

   * - y \ x
     - 25
     - 75
     - 125
     - 175
     - 225
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Sign-off feeds each rail at points spread over its own bumps' pads and
reports the static drop from those points to every cell. The requirement is
under 3% at 1.25 times each workload's power, and the drop in a resistive
grid is linear in current, so the table scales each figure by 1.25. Both
workloads rest on the SRAMs' run-time power views, so the figures are
estimates. The chip's own share (package, bumps and chip grid) comes on top.

.. list-table:: Static IR drop (run 08)
   :header-rows: 1

   * - Workload
     - Window
     - Power
     - Rail
     - Worst drop
     - Where (um)
     - At 1.25 times the power
   * - functional stress
     - 6,761 to 26,777 ns of the workload run (18,000 cycles)
     - 31.1 mW
     - VDD
     - 10.9 mV, 1.56%
     - (20.6, 85.6), beside the directory SRAM
     - 1.95%
   * -
     -
     -
     - VSS
     - 10.0 mV, 1.43%
     - (40.6, 92.3)
     - 1.79%
   * - shift with random fill
     - 196 to 25,197 ns of the shift run (25.0 us at 200 MHz)
     - 11.6 mW
     - VDD
     - 5.5 mV, 0.78%
     - (253.0, 56.4), east edge
     - 0.98%
   * -
     -
     -
     - VSS
     - 7.6 mV, 1.08%
     - (244.3, 11.3), south-east corner
     - 1.36%

The drop maps of both workloads are in ``runs/`` (``ir_func_VDD.png``,
``ir_func_VSS.png``, ``ir_shift_VDD.png``, ``ir_shift_VSS.png``), drawn by
``make ir-maps`` from the sign-off runs.

Hand-off views
--------------

``make views`` builds every view of release 1.2 into ``build/eco2/views``
from its ECO's final layout, and ``make views-check`` reads each one back in
a fresh session; ``make eco-views`` and ``eco-views-check`` do the same for
release 1.1 in ``build/eco/views``, and ``make layout-views`` and
``layout-views-check`` for release 1.0 in ``build/flc/views``. In run 12 all
21 read-back checks of release 1.2 passed, with each mode's SDC within 1.5 ps
of sign-off. The releases have the same ports,
pins, pin order, outline and bump pads, so the views differ in timing and
in the cells inside. In run 09 all 21 read-back checks of release 1.1 passed,
with each mode's SDC within 0.16 ps of sign-off. In run 08 every view of
release 1.0 read back: the LEF and each Liberty against the
netlist's 521 signal ports, the SPEF against the netlist, the GDS in KLayout
(top cell ``flc``, 196 cells, 44 layers), and each mode's SDC with the
netlist and SPEF in a fresh timing session, within 0.74 ps of sign-off's
worst setup and hold slack at SS and FF.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Notes
   * - ``flc.gds``
     - GDS
     - routed layout merged with the kit's cell layouts. The SRAM cells are empty, because the kit has no SRAM layout, so the chip's GDS must take them from the memory supplier
   * - ``flc.lef``
     - LEF abstract
     - outline of the die (273.24 x 183.60 um), signal pins on the edges and layers of the pin order, obstructions on every metal, and VDD and VSS pins on M9 under each of the block's bump pads (20 um pads, below)
   * - ``flc_func_ss.lib``, ``flc_func_ff.lib``
     - Liberty, functional mode
     - every functional port against ``core_clk`` or ``apb_clk``
   * - ``flc_shift_ss.lib``, ``flc_shift_ff.lib``
     - Liberty, shift mode
     - each ``scan_in`` and ``scan_out`` bit against its own shift clock. A Liberty arc cannot hold a clock phase, so the top must define the four shift clocks with the 1.25 ns stagger, as ``flc.shift.sdc`` does
   * - ``flc_capture_ss.lib``, ``flc_capture_ff.lib``
     - Liberty, capture mode
     - the ports against ``core_clk`` with ``test_mode`` high
   * - ``flc.v``, ``flc.pg.v``
     - netlist
     - final netlist without and with supply pins. Both hold the fill and tap cells
   * - ``flc.spef``
     - SPEF
     - parasitics of the final layout, extracted with the kit's extraction rules, which hold one model and no corners. Sign-off uses the same parasitics at SS, TT and FF
   * - ``flc.func.sdc``, ``flc.shift.sdc``, ``flc.capture.sdc``, ``flc.bist.sdc``
     - SDC
     - one self-contained file per mode, which sources no helper, without driving cells. The shift file holds the scan enable of the 119 clock gates at 0, because OpenSTA passes no clock edge through the kit's gate with that pin high, and the gates are transparent in shift
   * - ``flc.scan``
     - scan description
     - per chain the ports, shift clock, length, inversion and every flop in order, and the held pins and clocks of the shift, capture and BIST modes

Every Liberty view leaves out clock uncertainty, paths inside the block,
path exceptions, the arcs of ports held by case analysis, and unread inputs.
Its setup and hold arcs carry the constraints' derates, and its clock to
output arcs none. There is no BIST view. The SRAM macros have typical-only
timing views, so every timing figure and view that rests on them is an
estimate.

Each Liberty view is written in a timing session of its own with only its
corner's libraries loaded (``flow/views.tcl``): with both corners loaded, the
fast view took the slow corner's clock to output, which would hide hold
misses at the top. Release 1.2's worst hold slack inside the block is thin,
+4.9 ps at FF in sign-off (run 13), and the sign-off command's closing notes
(section asap7, at 20,000 cells and more) report hold inside a block 4 to
6 ps worse in flat timing of a top than in the block alone. The boundary
model holds no path inside the block, so a top should time the block flat,
with ``flc.v`` and ``flc.spef``, at FF before it takes that margin as met.

