Interface of the flush coalescer
================================

The flush coalescer (top module ``flc``) takes dirty-page and invalidate
events from the DRAM cache, gathers them into buckets of one target die and
block, and sends each bucket to the flash back-end as one program-unit
descriptor. When the back-end completes a stripe, the block sends one notice
per record back to the cache. This page gives what is seen at the ports and
registers, fully enough to write a testbench from.

Every stream uses valid and ready. A transfer happens in a cycle of
``core_clk`` in which both are high. Valid, once high, stays high with its data
unchanged until the transfer, and ready may rise and fall freely. Every
functional input and output is registered next to its pin, so no output
depends combinationally on an input. The one exception to the register at the
pin is ``desc_data`` with ``desc_last``, which pass one multiplexer after the
beat registers that serve the pins in turn (two in releases 1.0 and 1.1,
three in release 1.2).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``dirty_valid``, ``dirty_ready``
     - in, out
     - 1
     - core
     - dirty-page event stream
   * - ``dirty_event``
     - in
     - 64
     - core
     - event, format below
   * - ``inval_valid``, ``inval_ready``
     - in, out
     - 1
     - core
     - invalidate event stream
   * - ``inval_event``
     - in
     - 64
     - core
     - event, format below
   * - ``notice_valid``, ``notice_ready``
     - out, in
     - 1
     - core
     - notice stream to the cache
   * - ``notice_data``
     - out
     - 64
     - core
     - notice, format below
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - core
     - descriptor stream to the back-end
   * - ``desc_data``
     - out
     - 128
     - core
     - descriptor beat
   * - ``desc_last``
     - out
     - 1
     - core
     - high on the fifth and last beat of a descriptor
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1
     - core
     - completion stream from the back-end
   * - ``cpl_data``
     - in
     - 32
     - core
     - completion, format below
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer end and error
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode (scan shift and capture)
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, changed only while every clock is stopped
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - 1
     -
     - scan shift clocks, 200 MHz, one per flop group
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - shift
     - chain inputs and outputs, chains 8g to 8g+7 on ``shift_clk<g>``
   * - ``mbist_en``
     - in
     - 1
     - static
     - runs memory BIST while high
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - core
     - BIST finished, BIST found a fault

Formats
-------

Event (``dirty_event`` and ``inval_event``). The low 32 bits are the record
that a bucket stores.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 21:0
     - frame
     - DRAM cache frame of 4 KiB that holds the page
   * - 31:22
     - page
     - page within the block, the sort key inside a bucket
   * - 43:32
     - block
     - block within the die
   * - 47:44
     - die
     - target die
   * - 63:48
     - reserved
     - ignored

The bucket key is ``{die, block}`` (16 bits). An invalidate names a page by
die, block and page, and its frame field is ignored.

Descriptor. Five beats of ``desc_data``: a header, then records 0 to 15 in
increasing page order, four per beat, record ``4(k-1)+j`` of beat ``k`` in bits
``32j+31:32j``. Records at or beyond the record count are zero.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - key
     - ``{die, block}``
   * - 23:16
     - tag
     - stripe tag ``{generation[1:0], entry[5:0]}``
   * - 28:24
     - count
     - number of records, 1 to 16
   * - 30:29
     - reason
     - 0 full, 1 aged, 2 evicted, 3 flush
   * - 127:31
     - zero
     -

Completion (``cpl_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - stripe tag as sent in the header
   * - 8
     - failed
     - 1 when the program failed
   * - 31:9
     - reserved
     - ignored

Notice (``notice_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - page
     - frame, page, block and die, as in the event
   * - 49:48
     - action
     - 0 clean, 1 stays dirty, 2 dropped, 3 requeue
   * - 50
     - last
     - last notice of its stripe
   * - 58:51
     - tag
     - stripe tag of the completion
   * - 63:59
     - zero
     -

The actions mean the following to the cache.

.. list-table::
   :header-rows: 1

   * - Action
     - When
     - The cache
   * - clean
     - program passed, page neither dirtied again nor invalidated
     - marks the page clean, if its frame still holds that page
   * - stays dirty
     - the page was dirtied again after the stripe was taken (pass or fail)
     - leaves the page's state as it is; it is already queued again, or a newer stripe has settled it
   * - dropped
     - the page was invalidated after the stripe was taken (pass or fail)
     - does nothing
   * - requeue
     - program failed, page neither dirtied again nor invalidated
     - if its frame still holds that page, keeps it dirty and sends a new dirty event for it

Normal operation
----------------

Intake. The block takes at most one event per cycle into its pipeline. Both
streams can be accepted in one cycle, and the intake then holds one of them
for a cycle. Events are taken in order of acceptance, and when both streams
are accepted in the same cycle the invalidate is taken first. The cache must
not offer an event for a page while an older event for the same page is still
waiting on the other stream, unless it wants the invalidate-first order.

Buckets. A dirty event for a page that is not queued adds its record to the
bucket of its key, in page order, opening the bucket if needed. A dirty event
for a page that is already queued is absorbed: the count stays, and the
record takes the new frame. An invalidate removes a queued record of its page
and frees the bucket when it becomes empty. An invalidate of a page that is
not queued changes no bucket. A bucket that reaches 16 records is issued at
once with reason full and its way is freed, so a stream of distinct pages to
one key gives one descriptor per 16 insertions.

The directory has 128 sets of 4 ways. The set is key bits 6:0. When a new key
finds its set full, the way with the oldest age stamp is issued with reason
evicted and the new key takes it. A new key takes any free way of its set, so
which of two buckets with equal age stamps is evicted is free.

Ageing. The block counts core cycles in epochs of ``AGE_PERIOD`` x 16 cycles
and advances an epoch counter at the end of each. A bucket records the epoch
of its first record. It is issued with reason aged once the epoch has advanced
twice since then, that is between 1 and 2 periods after its first record, plus
the time to reach it (about 8 cycles for each bucket due ahead of it when
nothing stalls). An epoch does not end while buckets of the due epoch remain.

A new ``AGE_PERIOD`` applies to the epoch under way, which ends at once if it
has already lasted that long. An epoch that has reached its length and waits
only for due buckets still ends when they have gone, even if ``AGE_PERIOD``
has been raised meanwhile. While ``CTRL.age_enable`` is clear the count holds
and no bucket is issued as aged.

Flush. Writing 1 to ``CTRL.flush`` issues, with reason flush, every bucket that
was open when the write took effect. ``STATUS.flush_busy`` reads 1 until the
last of them has been sent. Buckets opened during the flush may or may not be
issued by it.

Stripes. A stripe takes a free entry of the in-flight store (48 entries, set
by the parameter ``INFLIGHT_ENTRIES`` within 48 to 64, tags ``{generation,
entry}``, where the generation counts each reuse of an entry modulo 4,
starts at 0 after a core reset and is kept across BIST). While no entry is
free, the full bucket waits and holds the intake. The descriptor is sent on
``desc_*``, five beats back to back while ``desc_ready`` stays high, and
descriptors go out in the order the stripes took their entries. In release 1.2 a stripe waits for its descriptor in a
send queue of the block, so many stripes may take entries before their
descriptors go out. ``STATUS`` counts every entry that is taken, whether its
descriptor has gone out or not.

Completion. A completion whose tag is in flight is accepted and produces one
notice per record of the stripe, in record order, with ``last`` on the final
one. The entry is freed when its last notice transfers. A completion is
dropped with no notice and counted in ``CPL_DROPPED`` when its tag is not in
flight (entry free, or another generation) or when a completion with the same
tag has already been accepted. A stripe is in flight from the cycle in which
the last beat of its descriptor transfers, and a completion that comes before
that cycle is dropped in the same way. Completions are answered in the order
they are accepted.

The block checks a completion's tag while the notices of earlier completions
go out. One that passes the check waits as the next walk until the walk ahead
has handed its last record to the notice port, and its records are read while
it waits. When the back-end returns each completion as soon as its stripe is
in flight and ``notice_ready`` stays high, the notices of consecutive
completions in a stream into one bucket follow each other with no idle cycle.
After a walk of nine records or fewer, or while descriptors stream back to
back, the next walk can start a few cycles after the last notice of the one
ahead. ``cpl_ready`` is low in the cycle after each transfer and while that
completion waits for its check. It waits behind the next walk, and while the
block starts a descriptor, which takes one cycle, or two when a snapshot is
written first. Behind the next walk, the next completion can transfer in cycle
``T+1`` at the latest, where ``T`` is the cycle in which the last notice of the
walk ahead transfers, one or two cycles later for each descriptor that the
block starts from ``T`` on.

Notice actions. Each record of a stripe keeps a state that the events applied
to its key after the stripe was taken can change. A dirty event for the page
sets it to stays dirty, and an invalidate sets it to dropped, so the youngest
event decides. Events that the stripe already holds never change it. The
action is read when the notice transfers, so the action bits
(``notice_data[49:48]``) are the one exception to the stream rule above: they
may change while ``notice_valid`` waits for ``notice_ready``, and the value in
the transfer cycle counts. A notice that transfers in cycle
``T`` reflects every event accepted in cycle ``T-7`` or earlier, and may or may
not reflect events accepted in cycles ``T-6`` to ``T``. So the cache must treat a
clean notice for a page as stays dirty if there is a dirty event for that page
accepted in cycles ``T-6`` to ``T``, or still offered.

Back-pressure. A full in-flight table or a stalled descriptor stream holds the
bucket that must leave, and that holds the intake. The notice and completion
streams never wait on the intake. The cache must drive ``notice_ready``
independently of ``dirty_ready`` and ``inval_ready``, or the two sides can wait
on each other.

Throughput. With ``desc_ready`` and ``notice_ready`` high and each
completion returned as soon as its stripe is in flight, release 1.3 accepts
one event per cycle for as long as consecutive events go to the same open
bucket, one event per two cycles when they go to different buckets, and
r + 1 cycles for a run of r events of one key followed by another key. An
event across buckets waits only while every in-flight entry is taken, by
stripes whose descriptors wait on ``desc_ready`` or whose completions have
not come. An ageing or flush operation waits while a key of its set is in the
pipeline. The table gives the rates of each release, measured by release
1.3's bench (the workload run), cycles per event or cycles per run.

.. list-table:: Rates by release
   :header-rows: 1

   * - Pattern
     - Limit
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - keys of different sets in turn
     - 2
     - 2.000 to 2.234
     - 2.000 to 2.234
     - 2.000
     - 2.000
   * - two to four keys of one set in turn
     - 2
     - 4.000 to 4.094
     - 2.000 to 2.188
     - 2.000
     - 2.000
   * - one bucket, 24,000 events, second half
     - 1
     - not measured
     - not measured
     - 1.688
     - 1.000
   * - runs of 2, 3 and 4 (same set and other set alike), 24,585 events each, second half
     - 3, 4, 5
     - not measured
     - not measured
     - 3.375, 5.062, 6.750
     - 3, 4, 5

Releases 1.0 and 1.1 across buckets, and their runs of one key over short
patterns (6, 6 and 8 cycles a run with a key of the same set in release 1.0,
4, 6 and 6 in release 1.1), are given by release 1.2's bench. Their higher
figures come from buckets that fill in consecutive slots and from a parity
rule of the bucket pipeline, which release 1.2 removed. Release 1.2 meets
the rates over short patterns that start with every in-flight entry free,
but over long streams its notice port sends 16 notices in 27 cycles, because
it takes a completion only after the last notice of the one before, and the
entries run out.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - dirty and invalidate of one page accepted in the same cycle
     - invalidate first: the page ends queued with the dirty event's frame
   * - repeat dirty event with another frame
     - absorbed, the record takes the new frame, the count stays
   * - invalidate of a queued page
     - the record is removed, the count falls by one
   * - invalidate of a page that is not queued and not in flight
     - no change
   * - invalidate of an in-flight page
     - its notice says dropped, unless a later dirty event says stays dirty
   * - dirty event for an in-flight page
     - queued again as usual, and its in-flight notice says stays dirty
   * - re-dirty while the stripe's notices are being sent
     - the record's notice reflects it by the rule of ``T-7`` above
   * - completion whose tag is not in flight
     - dropped and counted, no notice
   * - failed program
     - re-dirtied pages stay dirty, invalidated ones are dropped, the rest requeue
   * - full in-flight table
     - the full bucket waits, the intake stops until a notice frees an entry
   * - full directory set
     - the oldest way is evicted and issued, then the new key takes it
   * - two buckets due for ageing at once
     - issued one after the other, order free
   * - flush while events arrive
     - every bucket open at the request is issued; newer ones may be
   * - APB access during a core reset
     - core registers answer with ``PSLVERR`` = 1, reads give 0, writes are lost; ``ID`` and ``SCRATCH`` answer normally
   * - APB access during an APB reset
     - not answered during the reset; after it, an access cut by the reset ends with ``PSLVERR`` = 1, and one whose setup phase fell in the reset completes normally

Registers
---------

APB slave on ``apb_clk`` with one wait state or more. Addresses not listed
answer with ``PSLVERR`` = 1 and read 0. Core registers are reached through a
request and acknowledge handshake, so their accesses take several APB
cycles. Counters are 32 bits, count in the core domain, wrap, and are cleared
by core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x464C4301
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x2
     - bit 0 ``flush`` (write 1 starts a flush, reads the busy flag), bit 1 ``age_enable``
   * - 0x008
     - ``AGE_PERIOD``
     - RW
     - 0x0400
     - bits 15:0, epoch length in units of 16 core cycles; reads give the value written, and values below 4 act as 4
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bits 6:0 entries taken (by stripes queued for their descriptor or in flight), bit 8 ``flush_busy``, bit 9 ``mbist_done``, bit 10 ``mbist_fail``
   * - 0x010
     - ``EVENTS``
     - RO
     - 0
     - accepted events, both streams
   * - 0x014
     - ``STRIPES``
     - RO
     - 0
     - descriptors sent
   * - 0x018
     - ``CPL_DROPPED``
     - RO
     - 0
     - completions dropped
   * - 0x01C
     - ``NOTICES``
     - RO
     - 0
     - notices sent
   * - 0x020
     - ``REPEATS``
     - RO
     - 0
     - dirty events absorbed as repeats
   * - 0x024
     - ``SCRATCH``
     - RW
     - 0
     - APB-side register, kept across a core reset

Bits not listed read 0 and ignore writes. A write to a read-only register is
ignored and ends without ``PSLVERR``.

Resets
------

Both resets may change at any time, with no relation to any clock. Each is
synchronized in its own domain, so it acts only while that domain's clock
runs. Every flop that holds control state is reset synchronously behind the
synchronizer. Registers that only hold data (synchronizer stages, the data
held across the clock crossing, SRAM read data) are not reset, and no output
depends on them before a valid flag set after reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Other domain
   * - ``core_rst_n``
     - 40 ns and 36 ``core_clk`` cycles, so that the APB side sees it
     - intake, buckets, directory valid flags, in-flight store, notices, counters, BIST state, ``CTRL`` and ``AGE_PERIOD``
     - APB keeps running; core registers answer with an error while the core is in reset and for up to 4 ``apb_clk`` cycles after ``core_rst_n`` rises
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - APB interface, ``SCRATCH``, the APB side of the handshake
     - the core keeps running; ``apb_pready`` is low from the third ``apb_clk`` edge after ``apb_rst_n`` falls until 2 cycles after it rises; an access whose access phase was under way when the reset hit ends after the reset with ``PSLVERR`` = 1, and its write may or may not have been applied in the core, never twice; an access whose setup phase falls in the reset, such as one started in the first cycle after ``apb_rst_n`` rises, completes normally

From the fourth ``core_clk`` edge after ``core_rst_n`` falls until up to 4 cycles after it rises, ``dirty_ready``,
``inval_ready`` and ``cpl_ready`` are low and ``notice_valid``, ``desc_valid``,
``mbist_done`` and ``mbist_fail`` are low. The first transfer can take place in
the first cycle that a ready output is high. ``core_rst_n`` must stay low until
the back-end has finished or cancelled every stripe sent before the reset and
will send no completion for it, because the in-flight table and its
generations restart and an old completion could match a new stripe. A core
reset discards the open buckets and the stripes in flight, so the cache must
treat every page that it sent as dirty and has not seen settled by a notice as
still dirty, and send it again after the reset.

The back-end sends exactly one completion for each descriptor. Completions may
come in any order, but the back-end must program the stripes of one key in the
order of their descriptors, because an older stripe can hold a page from a
frame that a newer stripe has since settled. A repeated completion is dropped only while at most three later descriptors
have reused its entry, because the generation has two bits.

Memory BIST
-----------

While ``mbist_en`` is high (``test_mode`` low), the block runs a March C- test
over every word and bit of all 11 memories, with the functional ports held
not ready from the fourth ``core_clk`` edge after ``mbist_en`` rises. ``mbist_done`` rises when the test has finished and
``mbist_fail`` rises with it if any read mismatched. Both stay until
``mbist_en`` falls. Lowering ``mbist_en`` clears them and the directory valid
flags, so the memories' test patterns are never taken as buckets, and normal
operation resumes with all buckets empty. ``mbist_en`` must rise only
after the cache has stopped both event streams, a flush has ended
(``STATUS.flush_busy`` low) and ``STATUS`` shows no entry taken, because
BIST overwrites the memories that hold the open buckets and the stripes.

Test modes
----------

In test mode the APB flops run on ``core_clk``. While ``scan_en`` is high every
memory's chip enable is held low. The 32 chains hold every flop, eight chains
to each shift clock, and shift on the rising edge. The scan flops have an
inverted output only, so a bit can come out inverted, depending on the number
of inversions along its chain. The scan description delivered with the
netlist gives, for each chain, its group, its ports, and its flops in order
from ``scan_in`` to ``scan_out``, each with the inversion between it and the
chain output.
