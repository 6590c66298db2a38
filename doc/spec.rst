Flush coalescer specification
=============================

The flush coalescer is the only path by which dirty pages of the expander's
DRAM cache reach NAND. It takes dirty-page and invalidate events from the
cache's tag pipeline, gathers them into buckets of one target die and block,
keeps each bucket sorted by page, and sends a bucket to the flash back-end as
one 64 KiB program-unit write-back once it holds 16 pages or has waited too
long. While a stripe is being programmed we keep its records, so that when the
back-end reports completion we can tell the cache which pages are now clean
and which were written again in the meantime and must stay dirty.

The block is one flat level with the top module ``flc`` and its limits in
``signoff/flc.limits.toml``. The plan assumed about 50,000 placed instances.
As built at 48 in-flight entries the block has 65,879 cells after synthesis and
76,154 placed cells (run 05) plus 11 macros. That still fits one run of the
router and of sign-off, so there are no partitions, flat timing
across a hierarchy does not apply, and the whole IR-drop limit belongs to this
level. What the ports and registers show is given in the interface page
(Interface of the flush coalescer). This page explains how the block does it
and how it is sized.

Formats
-------

Bit positions are given once, in the interface page, section Formats. An event
is 64 bits, and its low 32 bits (``{page, frame}``) are exactly the record that a
bucket stores, so a record goes from the port into a row without repacking.
The bucket key is ``{die, block}``, and the directory set is key bits 6:0. For
example, a dirty event for die 3, block 0x2A5, page 17 in frame 0x01234 is
``0x0000_32A5_0440_1234``. Its key is 0x32A5 and it goes to set 37.

A stripe tag is ``{generation, entry}``, the in-flight entry number and a 2-bit
count of the reuses of that entry, so a late or repeated completion for a
reused entry does not match. A descriptor is a header beat and four beats of
four records. A completion carries a tag and a failed bit. A notice carries the
48 bits of the event, an action, a last flag and the tag.

A directory way is 16 bits. A bucket that reaches 16 records leaves at once and
restarts empty, so the stored count never exceeds 15 and four bits hold it.

.. list-table:: Directory way
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - tag
     - key bits 15:7
   * - 9
     - valid
     - the way holds an open bucket
   * - 13:10
     - count
     - records in the bucket, 0 to 15
   * - 15:14
     - age
     - age epoch of the first record, modulo 4

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Storage
     - Job
   * - Intake
     - ``flc_intake``
     - one waiting event shared by both streams, the event queue
     - takes at most one event per cycle, invalidate first within a cycle, numbers it, and sends it on the match broadcast and the event queue
   * - Directory
     - ``flc_directory``
     - one 128x64 SRAM, per-set valid and ageing flags in flops
     - 128 sets of 4 ways, lookup and allocation, eviction, ageing and flush
   * - Bucket store
     - ``flc_bucket_store``
     - eight 256x128 SRAMs
     - groups A and B of 256 rows, one 512-bit row per bucket
   * - Insert network
     - ``flc_insert_net``
     - read, row and forward registers
     - one-cycle insert or delete in the sorted row, absorbs repeats, decides fill count and validity
   * - Stripe issue
     - ``flc_stripe_issue``
     - beat registers
     - sends full, aged, evicted and flushed buckets as descriptors and copies them to the in-flight store
   * - In-flight
     - ``flc_inflight``
     - two 64x256 SRAMs, match flops
     - keeps key, pages and a state per record of every stripe in flight, takes completions and sends notices
   * - Registers
     - ``flc_apb_regs``
     - flops
     - APB slave on ``apb_clk``, configuration, status and counters
   * - Memory BIST
     - ``flc_mbist``
     - flops
     - March C- over all 11 macros through their wrappers

The directory's SRAM comes up with random contents, so the directory keeps one
valid flag per set in flops. A set whose flag is clear is read as four empty
ways. Core reset and the end of BIST clear the 128 flags, and the first write to
a set sets its flag.

Stages
~~~~~~

An event moves through the bucket pipeline one stage per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slot in releases 1.0 and 1.1
     - Bucket pipeline
   * - 0
     -
     - event taken from the event queue, its key compared with the event ahead
   * - 1
     - odd
     - directory read, skipped when the event ahead has the same key
   * - 2
     -
     - directory word registered, newest pending directory write forwarded, way chosen or allocated
   * - 3
     - odd
     - bucket row read, skipped when the row is forwarded
   * - 4
     -
     - row registered in the slices, newest pending row write forwarded
   * - 5
     -
     - insert or delete, fill count and validity decided, ``applied_valid``, a full row snapshotted
   * - 6
     - even
     - row and directory write-back by the last event of a run

Every memory here is single-port. An event of a new bucket reads the
directory in stage 1 and its row in stage 3, and the last event of a run writes
both back after stage 5. Releases 1.0 and 1.1 split time into slots of two
cycles, an odd cycle that may read and an even cycle that may write, and an
event of a new bucket enters stage 1 only in an odd cycle.

Release 1.2 has no slots. An event of a new bucket, or an ageing or flush
operation, enters stage 1 in any cycle in which stage 2 is empty. Reads go
first, and the pending write-back goes to the directory and the bucket store
in the first cycle in which neither is read. A write-back that a read holds in
its first cycle is written in the next one, and an event of a new bucket or an
operation waits in that cycle. A newer result of the same bucket replaces a
held one and starts afresh. While the pipeline is frozen (stage 5 waiting on
the snapshot register or an in-flight entry), nothing is read or written and
none of these marks changes. A write-back never waits longer: because stage 2
was empty when the read entry came in, the cycle after its directory read or
its row read holds no row read, and the waiting cycle holds no directory read.
Results of two buckets therefore come at least two cycles apart, and a pending
write-back is never overwritten by another bucket's result. Across buckets the
block takes one event per two cycles, which is the stated rate.

.. list-table:: Rates by release, cycles per event across buckets or in one bucket and cycles per run for runs of one key: short patterns by release 1.2's bench on each release's RTL (runs 11 and 13), long streams with each completion returned at once by release 1.3's bench (run 16)
   :header-rows: 1

   * - Pattern
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - one key a directory set, in turn
     - 2
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - two, three and four keys of one set in turn, fills spread
     - 2
     - 4.000
     - 2.000
     - 2.000
     - 2.000
   * - two, three and four keys of one set in turn from empty buckets, fills together
     - 2
     - 4.062, 4.083, 4.094
     - 2.125, 2.167, 2.188
     - 2.000
     - 2.000
   * - 2, 4 and 16 keys of different sets in turn from empty buckets
     - 2
     - 2.125, 2.188, 2.234
     - 2.125, 2.188, 2.234
     - 2.000
     - 2.000
   * - runs of 2, in turn with a key of the same set or another set, short patterns
     - 3
     - 6, 4
     - 4, 4
     - 3, 3
     - long streams only
   * - runs of 3, same set or another set, short patterns
     - 4
     - 6, 4
     - 6, 4
     - 4, 4
     - long streams only
   * - runs of 4, same set or another set, short patterns
     - 5
     - 8, 6
     - 6, 6
     - 5, 5
     - long streams only
   * - one bucket, 24,000 events, second half
     - 1
     - not measured
     - not measured
     - 1.688
     - 1.000
   * - runs of 2, 3 and 4, 24,585 events each, second half (same set and other set alike)
     - 3, 4, 5
     - not measured
     - not measured
     - 3.375, 5.062, 6.750
     - 3, 4, 5

Release 1.0 holds a new key's event at stage 1 while another key of its set is
at stages 3 and 4, so keys of one set sent in turn take two slots an event.
Release 1.1, a functional ECO of release 1.0 (``doc/release_1_1.rst``), drops
that rule and gives stage 2 a way bypass from stages 4 and 5. Release 1.2, a
functional ECO of release 1.1 (``doc/release_1_2.rst``), frees the snapshot
register as soon as the in-flight store takes the snapshot and sends
descriptors from the store through a send queue, so buckets that fill in
consecutive slots no longer stop the pipeline, and lets an event of the same
key follow an event that stage 2 may keep. Release 1.1's bench gave 2.000 for
one to four keys of one set with their fills spread (run 09).

In release 1.2 an event across buckets waits for a stripe only while no
in-flight entry is free. Every entry is then taken by a stripe that waits
either for its descriptor to go out, which takes five cycles a stripe while
``desc_ready`` is high, or for its completion from the back-end. With at most
one stripe per 16 insertions, the first happens only in a burst of more than
48 stripes or while ``desc_ready`` is held low. An ageing or flush operation
still waits while a key of its set is at stages 3 and 4, as in release 1.1.

In releases 1.0 and 1.1, runs of an even number of events take the extra
slot described below: a run of two takes four cycles and a run of four six,
where the requirement's rates give three and five. In release 1.2 a run of r
events followed by another bucket takes r + 1 cycles, whatever its length.

Consecutive events of one bucket form a run. Only the first event of a run
reads the directory and the row. The others take the directory word from the
event ahead and the row from the insert stage's own result (row forwarding),
so a run moves at one event per cycle and needs no particular cycle. Only the
last event of a run writes back, because every earlier result is superseded.

The last result of a run waits in a pending write register until it is
written (in releases 1.0 and 1.1, one cycle when its stage 6 falls in an odd
cycle). Every read is compared against every write that has not yet
reached its SRAM, and the newest matching one is forwarded. A lookup in stage 2
takes each way of its set from the newest of the directory read, the events in
stages 3 to 6 and the pending register, so it sees an allocation made one slot
earlier and a count decided by an earlier run. A row registered in stage 4 is
replaced by the newest write of the same row in stage 6 or the pending
register.

The directory SRAM has no write mask, so a write-back writes all four ways of
the set. Stage 6 assembles that word from the newest state of each way, so
that one event's write never undoes a newer change to another way of its set.

In releases 1.0 and 1.1, when the pending write of one bucket and the
write-back of the next bucket's event would need the same even cycle, the next
bucket's event is held for one slot. A run of an even number of events
followed by another bucket therefore costs one extra slot, so runs of two and
four miss the requirement's rates (see the table above).

The case below lost a page before the forwarding from the pending register and
the hold. Events X1 and X2 go to bucket X, Y to bucket Y and X3 to X again.
Without the hold, Y enters stage 1 in cycle 3 and X3 in cycle 5, X3 reads X's
row in cycle 7, and X2's delayed write only lands in cycle 8, so X3 would see
X without X2's page. With the rules, X2's write waits in the pending register,
Y is held, and X3 reads a row that already holds X2.

.. list-table:: Bucket X and Y with a held event
   :header-rows: 1

   * - Event
     - Stage 1
     - Directory read
     - Row read
     - Insert
     - Write-back
   * - X1
     - 1
     - 1
     - 3
     - 5
     - none, X2 follows
   * - X2
     - 2
     - forwarded from X1
     - forwarded from X1
     - 6
     - stage 6 in 7, pending, written in 8
   * - Y
     - 5, held one slot
     - 5
     - 7
     - 9
     - 10
   * - X3
     - 7
     - 7, X2's word forwarded from the pending register
     - 9
     - 11
     - 12

Release 1.2 runs the same events a cycle sooner. Y enters in cycle 4, once X2
has left stage 2, and X3 in cycle 6. X1's result reaches the pending register
in cycle 6 and is not written there, because both memories are read in that
cycle. X2's result replaces it in cycle 7, which clears the mark of a held
result, and is written in that cycle, which has no read. X3 reads the
directory in cycle 6, a cycle before X2's write, and takes X2's word from the
pending register in its stage 2. Its row read in cycle 8 comes after the
write.

.. list-table:: Bucket X and Y in release 1.2
   :header-rows: 1

   * - Event
     - Stage 1
     - Directory read
     - Row read
     - Insert
     - Write-back
   * - X1
     - 1
     - 1
     - 3
     - 5
     - none, X2 follows
   * - X2
     - 2
     - forwarded from X1
     - forwarded from X1
     - 6
     - 7
   * - Y
     - 4
     - 4
     - 6
     - 8
     - 9
   * - X3
     - 6
     - 6, X2's word forwarded from the pending register
     - 8
     - 10
     - 11

Count and validity
~~~~~~~~~~~~~~~~~~

The lookup in stage 2 chooses the way, and allocates one for a new key, but
the insert stage owns the fill count and the valid bit. An absorbed repeat or
an invalidate that finds nothing writes the count back unchanged, so neither
can move it. An invalidate that empties a bucket frees its way. A way stays
allocated while any event of its key is between the lookup and the insert
stage, even when its row has just left full or empty, and that event fills the
restarted row.

When a new key finds its set full, the way with the oldest age stamp (the
lowest way on a tie) is evicted and issued. A way with an event of its key
between the lookup and the insert stage is never chosen, and if all four have
one, the new key's event waits until one has none.
In releases 1.1 and 1.2 a way that an event of another key holds in stages 4
and 5 counts as such a way, and the new key's event is kept in stage 2 for two
cycles. It then chooses its victim from the result that those events left, so
the key directly ahead of it may be the one evicted.

Full rows leave from the forwarded copy. When the insert stage brings a row to
16 records, stripe issue takes the row from the insert stage's result, and the
row restarts empty in the forwarding path, so the next event of the run
inserts into an empty row without a read. A stream of distinct pages to one
key thus gives one stripe per 16 insertions at one event per cycle.

An aged, evicted or flushed bucket is not in the pipeline. The directory
inserts an issue step that reads the row like an event of a new bucket (in an
odd cycle in releases 1.0 and 1.1), which costs two cycles.
Ageing reads only sets that may hold a due bucket, which the directory marks in
a per-set summary in flops.

Insert network
~~~~~~~~~~~~~~

The insertion loop is the block's critical structure. Each of the 16 record
positions compares the new page against its own record. Because the row is
sorted, the results form a thermometer code, so a position needs only its left
neighbour's result to choose between keeping its record, taking the new record
and taking the neighbour's record. A delete works the same way in the other
direction. The only signals that cross the whole row inside the loop are the
repeat flag (some position is equal) and the full flag.

The network is built as four slices of four records, one per SRAM column pair.
Slice k owns row bits 128k+127:128k and is placed between the two SRAMs that
hold those bits, so the 512-bit row never converges on one spot.

Stripes and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

Stripe issue takes the tag offered on ``free_tag`` and hands the snapshot to
the in-flight store, which writes its records to the record SRAMs. In release
1.2 the snapshot register is then free, and the tag waits in a send queue with
one place for each entry. The stripe at the head of the queue is sent as five
descriptor beats, the header from the entry's key and count and the record
beats from one read of the entry's SRAM row, through three beat registers.
Each record SRAM's two record beats are selected by AO22 kit cells of their
own, which synthesis cannot merge with the other SRAM's bits, so that 128
wires leave each SRAM for the beat registers rather than all 512 read data
bits (the layout's routes overflowed around the SRAMs with the merged
selection; run 12).
Releases 1.0 and 1.1 send the beats from the snapshot register, which stays
busy until its last record beat is in a beat register. Back-pressure runs one
way only. A full in-flight table keeps the snapshot waiting in stage 5, which
stops the pipeline and then the intake. In releases 1.0 and 1.1 a stalled
descriptor stream does the same at once. Completions
and notices never wait on the intake, and the cache must drive ``notice_ready``
independently of ``dirty_ready`` and ``inval_ready`` (interface page, section
Normal operation), so the two sides cannot wait on each other.

The number of usable in-flight entries is the parameter ``INFLIGHT_ENTRIES``,
planned at 64 and accepted from 48 to 64. An entry holds about 215 flops (key,
16 pages of 10 bits, count, generation and a 2-bit state per record) and 17
comparators. The plan put that at about 470 instances. The final netlist gives
32,374 cells to the 48 entries, 674 an entry, once the scan flops (each
SDFH is a flop and a multiplexer), the page comparators with their state update,
and the hold and repair buffers of the layout are counted. The rest of the
in-flight unit (the entry select, the key match reduction, the snapshot
shadow and the completion path) takes another 13,369 cells, so the unit is 60%
of the block. The parameter stands at 48, the bottom of its range, and the
block is still about 50% over the planned count. The cell count of every unit
of the final netlist is in the run record of run 07 (``scripts/unit_cells.py``).

In-flight match and notice actions
----------------------------------

The hazard here is a page that is written again while its stripe is being
programmed. If its notice said clean, the cache would drop the newer data. So
every record in flight keeps a state, and every event that reaches its key and
page after the stripe was taken changes that state.

.. list-table:: Record state and notice action
   :header-rows: 1

   * - State
     - Set by
     - Program passed
     - Program failed
   * - none
     - the snapshot
     - clean
     - requeue
   * - dirty again
     - a dirty event for the page
     - stays dirty
     - stays dirty
   * - dropped
     - an invalidate of the page
     - dropped
     - dropped

The intake puts every accepted event on the match broadcast in order of
acceptance, and the in-flight store compares it in one cycle against the key
of every valid entry and the page of every used record. The compare runs in
flops and never waits on the bucket pipeline. Because the broadcast is in
order, each match simply overwrites the state, and the youngest event decides.
A page dirtied again and then invalidated ends as dropped, and one
invalidated and then dirtied again ends as stays dirty.

Snapshots and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The events that a stripe already holds must not change its states, and every
later event of its key must. The broadcast runs up to 16 events ahead of the
insert stage, so when a snapshot transfers, some events of its key may already
have been broadcast without being in the row. The boundary is the event
sequence number ``snap_seq``. Every event of the snapshot's key up to it is in
the row, and none after it. The pipeline takes it from the last event that
entered ahead of the snapshot, which for a full row is the event that filled
it.

The in-flight store keeps the last 16 broadcasts, including the one of the
current cycle, with their key, page, kind and number. When a snapshot
transfers, every one of those with the snapshot's key and a number after
``snap_seq`` is applied to the new entry, the youngest deciding each record's
state, and from the next cycle on the entry takes part in the live compare. A
number is after ``snap_seq`` when their difference modulo 256 lies between 1
and 127. The pipeline does not move past a snapshot until it has transferred,
so no more than 16 events after ``snap_seq`` can have been broadcast when it
transfers, and the history always holds them.

For example, a bucket of key K fills with event 40. Event 41, a dirty event
for page 5 of K, was accepted in the next cycle and is already on the
broadcast. Event 41 goes into the row that restarted empty, and the stripe
also holds page 5, so at the transfer the store finds 41 in its history and
sets the record of page 5 in the new entry to dirty again.

Notices from a completion
~~~~~~~~~~~~~~~~~~~~~~~~~

A completion whose tag is in flight reads the entry's records from both
in-flight SRAMs (records 0 to 7 and 8 to 15) and sends one notice per record
in record order. The action is taken from the record's live state when the
notice transfers, not when the completion arrived. The notice output register
reloads its action bits from the state in every cycle while ``notice_valid`` is
high, and all its other bits hold. Note that this makes the action the one
field that can change while a notice waits on ``notice_ready``. The entry is
freed when its last notice transfers.

Each stripe takes one snapshot write, one descriptor read and two reads for
the walk register from the in-flight SRAMs. A completion that passes its tag
check waits as the next walk, and its records are read into a 512-bit walk
register in two halves: records 0 to 7 once the walk ahead has sent its own
records 0 to 7, and records 8 to 15 once the walk ahead has ended. A
descriptor read takes the SRAMs' read data but not the walk register, so it
costs the walk nothing, and a read for the walk register waits while the
stripe issue holds the read data for its beats. So in a stream into one bucket
notices leave one per cycle across completions. After a walk of nine records
or fewer the low half of the next walk is read in or after that walk's last
cycle, and while descriptors go out back to back its reads wait for the beats,
so the next walk can start a few cycles after the last notice of the one
ahead. None of these waits depends on the intake.

The interface page states the resulting rule for the cache, that a notice
which transfers in cycle T reflects every event accepted in cycle T-7 or
earlier. The path below meets it with two cycles to spare, which the
broadcast's buffering can use as an extra register stage.

.. list-table:: Match path for an event accepted in cycle a
   :header-rows: 1

   * - Cycle
     - Step
   * - a
     - event accepted at the port
   * - a+2 at the latest
     - event on the match broadcast, compared against every entry
   * - a+3
     - match registered
   * - a+4
     - record state updated
   * - a+5
     - notice action register shows it at the pin
   * - a+7
     - latest cycle allowed by the rule

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Signal pins
     - Use
   * - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 267
     - bucket store, A0 to A3 and B0 to B3
   * - 2
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 521
     - in-flight store, records 0 to 7 and 8 to 15
   * - 1
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 138
     - bucket directory

Every signal pin of these macros is on M4 along one long edge, and their supply
pins are M4 straps. Every macro sits behind a wrapper (``flc_sram_256x128``,
``flc_sram_64x256``, ``flc_sram_128x64``) that holds the BIST multiplexer and
forces the chip enable low while ``scan_en`` is high, so scan shift never reads
or writes a memory. The wrapper's ports and read behaviour are in section
Unit interfaces below.

The kit ships no simulation model for the two ``fakeram7`` macros, and its
model of ``fakeram_256x128`` ORs a write into the old word, so the project
keeps its own behavioural models of all three. Their Liberty views are typical only (clock
to output 218 ps, setup and hold 50 ps), so timing carries a 10% derate on the
macros, and every timing figure that rests on these views is an estimate.

The same Liberty charges 1.345 pJ on each clock edge whether or not the macro
is accessed, which is 2.42 mW at 900 MHz. For power and IR the flow generates
run-time copies of the three views with a committed script, and their energies
give the power that the analysis must use.

.. list-table:: Macro power for IR analysis
   :header-rows: 1

   * - Macro
     - Accessed every core cycle
     - Idle in shift
   * - ``fakeram_256x128``
     - 2.0 mW
     - 0.05 mW
   * - ``fakeram7_64x256``
     - 1.6 mW
     - 0.05 mW
   * - ``fakeram7_128x64``
     - 0.8 mW
     - 0.05 mW

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - core
     - ``core_clk``
     - 1.111 ns (900 MHz at SS, 0.63 V, 100 C)
     - everything but the APB interface, also capture and BIST
   * - APB
     - ``apb_clk``
     - 10 ns, asynchronous to core
     - APB interface
   * - shift 0 to 3
     - ``shift_clk0`` to ``shift_clk3``
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - scan shift, one per flop group

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - core, APB
   * - ``shift``
     - 1
     - 1
     - 0
     - shift 0 to 3
   * - ``capture``
     - 1
     - 0
     - 0
     - core
   * - ``bist``
     - 0
     - 0
     - 1
     - core, APB

The constraints create clocks only on these six ports, under the port names,
and no generated clocks. The three mode pins are held by case analysis in
every mode, at the values in the table. The tester changes ``scan_en`` only
while every clock is stopped, so it is a constant in each mode, including 0 in
capture. The group clock multiplexers below are then never live, and each mode
sees exactly its own clocks. With ``scan_en`` left free in capture, every strip
would become a clock domain of its own and every path between strips a crossing.

In test mode a clock multiplexer (``flc_clock_mux``) moves the APB flops onto
``core_clk``, so capture and shift treat them like core flops. The APB side
reaches the core registers through a request and acknowledge handshake with
held data and synchronizers (``flc_sync``). In capture both sides run on
``core_clk``, and these paths are timed as ordinary core paths with no
exception.

Scan groups
~~~~~~~~~~~

Scan flops are swapped in after the floorplan. After a first global placement
the flops are split by location into four groups of equal count, four vertical
strips from west to east, so that every group reaches the south edge below it,
where its scan pins lie. For each group the scan stage inserts one clock
multiplexer for each functional clock root with sinks in that group, which
selects ``shift_clk<g>`` while ``scan_en`` is high. A clock gate whose sinks
span groups is cloned, one copy per group. The clock gates' test enable is
driven from ``scan_en``, so gated flops shift.

Each group has eight chains, stitched by location and by clock-tree leaf, and
all 32 chains are within 2% of each other in length. A chain never leaves its
group, so no lockup latch is needed. In shift mode the paths between different
shift clocks are false, because a scan flop captures only its scan input while
``scan_en`` is high and every memory's chip enable is low.

Each SRAM is clocked from the multiplexer of the group it stands in, tapped
about 60 ps ahead of the flops. This eases hold at its 50 ps hold inputs and
gives its read path 60 ps back. Its input paths lose the same 60 ps, which the
registers beside it cover.

The tree builder did not reach that aim on the final layout. At SS only the
low in-flight SRAM is clocked about 60 ps ahead of its group (63.5 ps), the
high one and the directory 42 to 46 ps ahead, and the bucket SRAMs from 34 ps
ahead to 39 ps behind their group's mean (run 07, ``make sram-clocks``). No
path needs the lead: the worst slack into an SRAM is +91 ps for setup at SS and
+28 ps for hold at FF, so we left the tree as it is.

Every sink under a group's multiplexers, core, APB and gated branches alike,
is balanced to one insertion delay, the four groups are balanced to each other
for the functional modes, and each shift clock pin lies next to its group's
multiplexers. The stagger is measured at every flop. The flops of group g must
see their shift edge 1.25 ns after those of group g-1 see theirs, within 100 ps
(1.15 to 1.35 ns), and group 0 follows group 3 in the same way.

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain (``flc_reset_sync``) and used as a synchronous
reset, because no scan flop in the kit has an asynchronous reset. The clocks
must therefore run while a reset is low. What each reset clears, what the
other domain does meanwhile, and the minimum lengths are given in the
interface page, section Resets. No port accepts a transfer while the logic
behind it is in reset.

A core reset restarts the in-flight table and its generations. A completion
for a stripe sent before the reset could then match a new stripe with the same
tag and clean pages that were never programmed. No logic in the block can tell
the two apart, so the interface requires ``core_rst_n`` to stay low until the
back-end has finished or cancelled every earlier stripe.

Floorplan
---------

The outline follows from the area at 56% utilization, counted as cells, taps
and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 x ``fakeram_256x128``
     - 11,236
   * - 2 x ``fakeram7_64x256``
     - 3,112
   * - 1 x ``fakeram7_128x64``
     - 361
   * - 50,000 instances at about 0.13 um2 (plan)
     - 6,500
   * - in-flight match scan flops above that average
     - 2,000
   * - taps (one per 25 um of row)
     - about 200
   * - total
     - 23,400
   * - core at 56%
     - 41,800

A 1.5:1 landscape rectangle of that area is about 250 by 167 um. The first
synthesis gave 65,890 cells rather than the 50,000 instances assumed here,
mostly in the in-flight match (see the run records), so the flow sizes the
core from the synthesized area instead, at 56%, and the first full pass gave
a core of 268.92 x 179.28 um in a 273.24 x 183.60 um die. The outline is
fixed at RTL freeze from that placement. Note that the macros take most of the utilization, so the cells
alone fill only about a third of the area outside the macros. Congestion comes
from the macro channels, not from cell density.

.. code-block:: text

    north
    +-----------------------------------------------------------------+
    | A0 |s0| B0  A1 |s1| B1  A2 |s2| B2  A3 |s3| B3 |                |
    | MY |  | R0  MY |  | R0  MY |  | R0  MY |  | R0 |  stripe issue  | 84 um
    +------------------------------------------------+                |    | dir                                                             |
    | intake      IF0 (R0)      key match      IF1 (R0)        cpl    |
    | notices                   reconciliation                        |
    +-----------------------------------------------------------------+
    south: APB, clocks, scan, BIST

The bucket SRAMs stand in one row along the north edge as four pairs. In pair
k, A_k (group A, mirrored so its pins face east) and B_k (group B, pins facing
west) face a channel that holds network slice k. Read data from both groups
and the shared write data stay inside that channel, and descriptor beats pass
from slice to slice towards stripe issue at the east end of the row. Each
channel is 15.12 um wide, which the taps set, because the tap insertion leaves
rows shorter than 14 um between macros without taps. The pin counts fit in
that width with room to spare. Each channel takes 534 pin wires (267 per
macro, one per 0.31 um of edge, about one M4 track in six), which end in the
slice. Its vertical traffic is mainly the slice's 128 snapshot bits on their
way to the in-flight store, and 15 um of M5 alone has over 300 tracks. A slice
holds about 250 um2 of cells, a fifth of its channel. Four pairs and three 2.16
um gaps between pairs make the row about 201 um wide, which leaves about 65 um
for stripe issue. Every macro stands on a multiple of 2.16 um from the core
edge, where the 0.27 um rows meet the 48 nm M4 track grid. A first trial placed
an in-flight SRAM 12 nm off that grid, and every pin of its dense edge was off
track.

The two in-flight SRAMs (IF0 and IF1) sit 15.12 um below the row, each
centred under the boundary between two pairs (pairs 0 and 1, pairs 2 and 3),
both unmirrored with their pins facing west. Their pins are the densest in the
block, 521 on a 46.8 um edge, every second M4 track. The 512 write data wires
come down from the slices through the gap above them, which also carries the
row's horizontal traffic. At 10.8 um that gap overflowed one M2 edge after
repair, so it is 15.12 um. Facing the two SRAMs across one shared read channel,
as first planned, was not tried, because the layout as built routes with no
overflow. The directory sits near the intake on the west side. The key match sits
between the intake and the in-flight store and is fed by a buffered broadcast
of each event.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west (165 um)
     - ``dirty_*``, ``inval_*``, ``notice_*``
     - 198
   * - east (165 um)
     - ``desc_*``, ``cpl_*``
     - 165
   * - south (250 um)
     - ``apb_*``, ``core_clk``, ``core_rst_n``, ``shift_clk*``, ``scan_*``, ``test_mode``, ``mbist_*``
     - 158

The north edge has no pins. Each shift clock pin is placed on the south edge
below its strip. Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid and IR
-----------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps that also cross
the SRAMs' M4 supply pins, sparse M7 straps, and wide M8 and M9 straps under
the bump rows and columns. Bumps sit on a 50 um grid across the block,
alternating VDD and VSS, so each rail has one bump per 5,000 um2, about eight
over the block. We take a 20 um bump pad and feed each rail at points spread
over its own bumps' pads.

The requirement is a static drop under 3% per rail at 1.25 times the power of
each workload. Static drop in a resistive grid is linear in current, so at the
workload's own power the limit is 2.4% (about 17 mV at 0.7 V). The limits file
carries that figure.

.. list-table:: Functional power estimate
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs, every macro accessed every cycle
     - 20
   * - clock tree and flops
     - about 20
   * - logic
     - about 10
   * - total
     - about 50

The SRAM line is an upper bound, because an event reads one group's four
bucket macros, not all eight. About 50 mW over 0.041 mm2 is about 1.2 W/mm2,
or about 90 mA per rail at 1.25 times the power, about 11 mA per bump. The grid
is designed for that density at the bump pitch above.

IR is checked against stress workloads that drive the wide datapaths and
every memory port at once, as recommended in Addressing power efficiency
challenges in AI hardware through verification, section 4.4 (DVFS and
power-integrity validation in CI). The functional
workload is the bench's workload run, full-rate insertion with stripe issue
and reconciliation busy. The shift workload toggles every flop at 200 MHz with
random fill and the memories idle. Its total is below the functional one, but
by our estimate about three quarters of the flops sit in the key match, so its
drop gathers there.

Measured in run 07, the functional stress window draws 31.1 mW against the
estimate of about 50 mW. The SRAMs take 10.1 mW, not 20, because the window
accesses each bucket macro in about half of the cycles (0.49 accesses a
cycle, since one row access a cycle is shared by the two groups), each
in-flight macro about once in 18 cycles (once a stripe and once a notice
walk), and only the directory every cycle. Clock, flops and logic take 21 mW
against an estimate of 30 (clock tree 5.1 mW, flops 8.8 mW, logic 7.1 mW).
The drop at that power is 1.56% on VDD and 1.43% on VSS, under the 2.4%
limit. Scaled to the estimate of 50 mW it would be about 2.5%, just over the
limit, so the margin rests on the measured power and its SRAM views. The
shift workload draws 11.6 mW with 0.78% on VDD and 1.08% on VSS.

Budgets
-------

.. list-table:: Logic budget per core cycle at SS
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,111
   * - setup uncertainty, 3%
     - -33
   * - clock derate
     - about -30
   * - RVT flop clock to output and setup
     - about -130
   * - data derate, 5% charged on the whole period
     - -56
   * - logic and wire
     - about 860

A memory read leaves about 620 ps after the macro's 240 ps derated clock to
output, so read data is registered next to the SRAM. This figure is pessimistic
by the flop's own clock to output, and the early SRAM clock gives another
60 ps. The insertion loop is estimated at 13 gate levels plus one gather and
broadcast across the row, about 600 ps. The in-flight match compares one event
against 48 keys and 768 pages in one cycle behind a registered broadcast.

Every functional port is registered next to its pin. The requirement gives the
share of the period that lies outside the block.

.. list-table:: Port budgets
   :header-rows: 1

   * - Edge
     - Outside
     - Inside the block
   * - west, cache side
     - 40%, 444 ps
     - 667 ps
   * - east, back-end side
     - 55%, 611 ps
     - 500 ps
   * - south, APB
     - 45%, 4.5 ns
     - 5.5 ns
   * - south, scan and BIST
     - 45% of their clock in each mode
     - 55%

Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs see 5 fF on the west
and south edges and 10 fF on the east edge. Scan and BIST ports take the APB
edge's share because they face the same neighbour, the chip's test controller.

Hold is met at SS and FF in every mode with 8 ps of uncertainty. Hold buffers
must stay under 8% of cell area. Most hold fixes are expected at the SRAM
inputs and on scan paths, and the early SRAM clock keeps the former small.

Verification
------------

The specification and a reference model come before the RTL, and the
self-checking testbench is written from this page and the interface page by
someone other than the RTL's author. The reference model keeps the buckets and
the in-flight records at the level of events and checks every descriptor and
notice. For a notice it accepts either action where the T-7 rule leaves the
outcome open.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Drives and checks
   * - ``+test=workload``
     - both throughput figures, then a stress window of 18,000 cycles (``FIGURE stress_start_ns`` to ``stress_end_ns``) with sixteen keys over four directory sets at the across-bucket rate, stripes, completions with failed programs and notices flowing throughout, which gives the activity for power and functional IR. The window fails below 0.45 events a cycle
   * - ``+test=shift``
     - on the scanned netlist, random fill shifted through every chain at 200 MHz, gives the activity for shift IR. On the RTL, which has no chains, it checks only that the ports stay idle while shifting
   * - ``+test=cases``
     - every row of the interface page's section Requests that meet, each failing case of the design review, and each model counterexample
   * - ``+test=resets``
     - each reset alone in mid-traffic and both together, at the minimum length, from a random start, in each cycle of a transfer between the clocks, an access in the first cycle after each reset, and ageing across a core reset that falls part-way through an epoch
   * - ``+test=cdc``
     - APB accesses at random phase against a busy core, registers and counters
   * - ``+test=bist``
     - BIST over clean memories, then normal operation with all buckets empty
   * - ``+test=bist_fault``
     - BIST with a bridge between two neighbouring bits of one word, set in a macro model by a plusarg (``+mbist_bridge``), which must raise ``mbist_fail``. Only the checkerboard background finds that fault. The models also take a stuck bit (``+mbist_fault``), which the own BIST check on the final netlist uses
   * - ``+test=random``
     - random traffic with random ready on notices and descriptors, random completions including failed programs and stale tags

The workload run prints ``FIGURE same_bucket_cycles_per_event`` (one die and
block, distinct pages, one stripe per 16 insertions) and ``FIGURE
cross_bucket_cycles_per_event`` (consecutive events to different buckets, no
set conflicts, no ageing). Each is the number of cycles from the first to the
last acceptance divided by the number of accepted events less one.

The flush and clean protocol is model-checked before the in-flight unit's RTL
is written. ``model/flc_messages.m`` models the messages (dirty event,
invalidate, snapshot, descriptor, completion, notice), and a message that a
state does not expect is an error. ``model/flc_pipeline.m`` models the intake,
the match, the snapshot with its history, the in-flight table and the notices
cycle by cycle, with only the stalls and forwarding stated on this page. Both
check ownership, data (no notice cleans a page written after its stripe was
taken), order and deadlock, at the smallest size at which requests collide.
``make model`` runs them outside CI.

The message model has one key with two pages in two frames, two in-flight
entries and buckets of two records. The pipeline model has up to three keys in
one or two directory sets of one or two ways, two pages, two or three
entries, buckets of one or two records and at most three or four events
between acceptance and insertion, where the block allows 16. It has the
directory, the forwarding between buckets and the write-back of every
release: the slots of releases 1.0 and 1.1 and release 1.2's write in the
first cycle without a read, with an assertion that no pending result is
overwritten by another bucket's result. ``make model`` runs the message model, ten sizes for
releases 1.0 and 1.1 and eight for release 1.2, each under five minutes, and
no run has found a counterexample (run 13).

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, and the targets below. Each script must
be seen to fail once on a bad input before its result counts.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Figure
     - Measured by
   * - throughput
     - at most 1.0 cycle per event in one bucket, 2.0 across buckets
     - sign-off goals on the workload run's figures
   * - utilization
     - 56% at RTL freeze
     - own script on the placed design
   * - SLVT
     - at most 28% of cells
     - own script
   * - scan
     - 32 chains, 8 per group, each inside one group, lengths within 2%
     - own script
   * - stagger
     - 1.25 ns within 100 ps at every flop
     - own script on the routed design
   * - IR
     - under 2.4% at workload power, both workloads, both rails
     - sign-off for the functional workload, sign-off or an own run for shift
   * - hold buffers
     - under 8% of cell area
     - own script
   * - timing
     - every mode at SS and FF
     - sign-off

CI runs the sign-off command's lock, design and bench groups, the flow through
global placement with the early check, and an equivalence check of that
netlist against the RTL. The full sign-off, with timing, IR and the layout
checks, runs outside CI.

At the time of writing none of the bench runs, models and own scripts above
has been run, so this page gives no measured figure.

Unit interfaces
---------------

Every unit runs on ``core_clk`` with the synchronized core reset ``rst``
(active high, synchronous), except the APB half of ``flc_apb_regs``. Signals
between units are plain vectors. Records are 32 bits, ``{page[9:0],
frame[21:0]}``, keys 16 bits, ``{die[3:0], block[11:0]}``, stripe tags 8 bits,
``{generation[1:0], entry[5:0]}``. Event sequence numbers are 8 bits and wrap.

Intake to pipeline and match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flc_intake`` takes events from the two port buffers in order of acceptance
(invalidate first within a cycle) and issues each one exactly once on the
match broadcast, which never waits, and in the same order on the event
queue towards the directory.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``match_valid``
     - intake, in-flight
     - 1
     - one event per cycle at most, registered
   * - ``match_inval``, ``match_key``, ``match_page``, ``match_seq``
     - intake, in-flight
     - 1, 16, 10, 8
     - the event, and its sequence number (one more than the previous event's)
   * - ``ev_valid``, ``ev_ready``
     - intake, directory
     - 1
     - event queue handshake
   * - ``ev_inval``, ``ev_key``, ``ev_record``, ``ev_seq``
     - intake, directory
     - 1, 16, 32, 8
     - the same events, in the same order
   * - ``applied_valid``, ``applied_seq``
     - insert network, intake and in-flight
     - 1, 8
     - the event of this sequence number has been applied to its bucket row in the insert stage
   * - ``hold``
     - top, intake
     - 1
     - BIST running: no port is ready
   * - ``event_accepted``
     - intake, registers
     - 1
     - counter pulse

The intake keeps at most 16 events between the match broadcast and
``applied_valid`` by holding its port ready low, and it puts an accepted
event on the match broadcast at most 2 cycles after its acceptance.

Snapshot to the in-flight store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``free_valid``, ``free_tag``
     - in-flight, stripe issue
     - 1, 8
     - a free entry exists, and the tag that the next snapshot gets
   * - ``snap_valid``, ``snap_ready``
     - stripe issue, in-flight
     - 1
     - snapshot handshake; ``snap_ready`` is ``free_valid``
   * - ``snap_key``, ``snap_count``, ``snap_records``
     - stripe issue, in-flight
     - 16, 5, 512
     - the bucket, record ``i`` in bits ``32i+31:32i``, unused records zero
   * - ``snap_seq``
     - stripe issue, in-flight
     - 8
     - the snapshot holds every event of its key whose sequence number is up to and including this one, and none after; for a full bucket it is the event that fills it, for an aged, evicted or flushed bucket the last event that entered the pipeline ahead of the operation
   * - ``inflight_count``
     - in-flight, registers
     - 7
     - entries in use

After the snapshot transfers, the in-flight store applies to the new entry
every matched event of the same key whose sequence number is after
``snap_seq`` (youngest decides), and then every later match. ``applied_valid``
is registered and comes in broadcast order, at least 2 cycles after the
event's ``match_valid``, and no event after a snapshot's ``snap_seq`` is applied
before the cycle in which that snapshot transfers.

Completions and notices
~~~~~~~~~~~~~~~~~~~~~~~

``flc_inflight`` owns ``cpl_*`` and ``notice_*`` and sends counter pulses
``cpl_dropped`` and ``notice_sent``. A completion's tag is checked in the cycle
after its transfer, or later while the next walk is taken or the stripe issue
loads a header, which shares the entry selection. ``cpl_ready`` is low in the
cycle after each transfer and while the check register waits.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``cfg_flush``
     - registers, directory
     - 1
     - one-cycle pulse: flush every open bucket
   * - ``cfg_age_enable``, ``cfg_age_period``
     - registers, directory
     - 1, 16
     - ageing control
   * - ``flush_busy``
     - directory, registers
     - 1
     - a flush is in progress
   * - ``stripe_sent``, ``repeat_absorbed``
     - stripe issue and insert network, registers
     - 1
     - counter pulses
   * - ``mbist_active``
     - BIST, units
     - 1
     - BIST owns the memories; functional ports not ready
   * - ``mbist_clear``
     - BIST, directory
     - 1
     - one-cycle pulse when ``mbist_en`` falls: clear the directory's valid flags

Memory wrappers and BIST
~~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper (``flc_sram_256x128``, ``flc_sram_64x256``, ``flc_sram_128x64``)
has the functional port ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``, the BIST port
``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata`` (``rdata`` is
shared), ``scan_en`` and ``clk``. With ``bist_sel`` high the BIST port drives the
macro. With ``scan_en`` high the macro's chip enable is low. Read data
appears on ``rdata`` after the clock edge of a read (``ce`` high, ``we`` low) and
holds until the next read. A write does not change ``rdata``.

``flc_mbist`` drives one BIST port for each kind of macro, shared by all
macros of that kind, and compares every macro's ``rdata``. The units that own
the wrappers pass the BIST port through and bring each wrapper's ``rdata``
out as ``bist_rdata_*``.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Macros
     - ``bist_addr``
     - ``bist_wdata``
   * - ``b256``
     - 8 x ``fakeram_256x128`` in ``flc_bucket_store`` (A0 to A3, B0 to B3)
     - 8
     - 128
   * - ``b64``
     - 2 x ``fakeram7_64x256`` in ``flc_inflight``
     - 6
     - 256
   * - ``b128``
     - 1 x ``fakeram7_128x64`` in ``flc_directory``
     - 7
     - 64
