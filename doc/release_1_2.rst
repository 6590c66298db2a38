Release 1.2: send queue and follower register
=============================================

Release 1.1 keeps one event per two cycles across buckets only while the
buckets that fill lie far apart in time, and loses a cycle in runs of one key
in turn with another key of its set and in every run of an even length.
Release 1.2 removes all three causes. It is a
functional ECO of release 1.1's routed database, with its RTL and bench changes
as patches in ``eco/`` applied after release 1.1's.

Where release 1.1 stalls
------------------------

Fill bursts (design review E7). A bucket that reaches 16 records is
snapshotted in stage 5 into the stripe issue's one snapshot register, which
hands it to the in-flight store and then sends it as five descriptor beats. The
register is free again only once its last record beat is in a beat register,
five or six cycles after the load. A second full row that reaches stage 5
before then finds the register busy and freezes the whole bucket pipeline
(``need_snap5 & snap_busy``). With n keys sent in plain round robin from empty
buckets, all n buckets fill in consecutive slots once every 16n events, so the
second to the n-th fill each wait for the descriptor ahead of them: two slots
each, which gives 2.125 cycles per event for two keys and 2.188 for four.
The stall does not depend on the sets of the keys. The descriptor stream
itself has room to spare, since a stripe needs five beats and the pipeline
makes at most one stripe per 16 events, that is per 32 cycles across buckets.
Only the one snapshot register makes a burst wait.

Runs of one key (design review E4). Release 1.1 lets an event of a new key
enter behind another key of its set and keeps it in stage 2 for one slot when
it must evict while the bypass holds a way. The keep is decided from the
directory's read data late in the cycle, too late for the event queue's
ready. So an event of the same key may not enter directly behind an event
that stage 2 may keep, which is every new-key event that sees another key of
its set at stages 4 or 5 (``hold2_early``). In runs of three of one key in
turn with another key of its set, the second event of every run waits one
cycle, which moves the run's last event to an even cycle and the next key to
the following slot: six cycles a run instead of four.

Runs of even length. A new key enters only in an odd cycle and only behind an
empty stage 2, so a run of two takes four cycles and a run of four six,
against three and five by the requirement's rates (one change of bucket, then
one cycle for each event that stays in the open bucket). The rule comes from
the write-back: the last event of an even run reaches stage 6 in an odd cycle
and waits in the pending result for the next even one, and the next bucket's
first result would overwrite it there.

The change
----------

Send queue. The snapshot register is freed as soon as the in-flight store
takes the snapshot, because the store already writes the records to its
SRAMs. The stripe's tag and reason join a send queue in the stripe issue, and
the descriptor is built from the store: the header from the entry's key and
count flops, and the four record beats from one read of the entry's row in
both record SRAMs, whose read data hold until the next read. The queue has
one place for each in-flight entry (48), because every queued stripe holds an
entry, so the queue can never be the reason that a snapshot waits. A burst of
n fills now takes n entries in consecutive slots and the descriptors follow at
five beats each.

Three beat registers replace two. A notice walk may take the SRAM read data
while the stripe issue waits with every beat register full (``desc_ready``
low), and the stripe issue reads the row again when a register frees. With
three registers that second read lands before the pins need the beat, so the
five beats of a descriptor still go out back to back while ``desc_ready``
stays high.

.. list-table:: Use of the in-flight SRAMs, in order of priority
   :header-rows: 1

   * - Access
     - When
     - Per stripe
   * - read again for the descriptor
     - a notice walk took the read data and a beat register is free
     - rare
   * - snapshot write
     - the in-flight store takes a snapshot
     - one
   * - read for the descriptor (with the header load)
     - a stripe heads the send queue and a beat register is free
     - one
   * - notice walk read, or its read again
     - the stripe issue neither starts nor holds read data that it still needs
     - one, and one more after each descriptor read during the walk

The stripe issue holds the read data only while it has a record beat still
to load and a free beat register. With every register full it gives the data
up, and it reads the row again (the row of the stripe it is sending, which
stays at the head of the queue until its last record beat is loaded) when a
register frees. In release 1.2 the notice walk reads its records from the
same read data, so any read by the stripe issue spoils them and the walk
reads its row again, about seven cycles for each descriptor that falls into
a walk, and a completion is taken only after the last notice of the one
before. At one new stripe every 16 cycles the notice port then sends 16
notices in 27 cycles (9 from a completion to its first notice, 16 notices,
3 from the last notice to the next completion), the entries run out, and a
long stream into one bucket settles at 1.688 cycles per event (design review
G9). Release 1.3 mends it: the next completion is checked and its records are
read into a walk register while the current walk's notices go out, so in a
stream into one bucket walks follow each other with one notice per cycle
(interface page, Completion).

Beat selection. Beats 1 and 2 are row bits 0 to 255, which the first record
SRAM holds, and beats 3 and 4 are bits 256 to 511, in the second. Each SRAM's
pair is selected by 128 AO22 kit cells of its own (``u_first_pair`` and
``u_second_pair`` in ``g_beat_bit``), and one OR level with the header joins
them ahead of the beat registers. Written as one case statement, as in the
first build, synthesis merged the four selections into AO332 and OA332 gates
that took bits of both SRAMs, and all 512 read data nets ran to the beat
registers near the east edge over and around both SRAMs, whose pins are on
their west edges; the global route then overflowed there (run 11 and the
first tries of run 12). With the kit cells, each SRAM sends 128 wires.

Both the read again and the beat load have no cycle to spare: the request
comes from flops in the cycle after the transfer that frees the register, and
the read data go straight into the beat register. Neither path may take a
register stage unless a fourth beat register is added.

Snapshots may now transfer two cycles apart. The in-flight store already
chooses its next free entry from the entries that are neither busy nor just
reserved, so a snapshot may transfer in every cycle.

A stripe is in flight from the cycle in which the last beat of its
descriptor transfers. A completion that comes earlier is dropped and counted
like any completion whose tag is not in flight, however long its check then
waits. The store keeps one flag per entry for this, set when the snapshot
transfers and cleared a cycle after the descriptor's last beat, and each beat
register carries the entry of its stripe. The entry at the pins is registered
in every cycle, so ``desc_ready`` still reaches only the pointers and the
valid flags. ``STATUS`` and the
``mbist_en`` rule still count every entry that is taken, queued or sent.

``STATUS.flush_busy`` stays high while any flushed stripe is held, queued or
partly sent. A count rises when a flushed stripe joins the queue and falls
when its last record beat is loaded, and each beat register carries a flush
flag until its beat transfers. ``STRIPES`` still counts on the ``desc_last``
transfer.

Follower register. The early block on an event of the same key is removed.
Such an event always enters, and if stage 2 keeps the event ahead of it, it
waits in a follower register (record, sequence number and kind; its key is
that of the kept event) and enters stage 2 when the kept event leaves, ahead
of anything in the event queue. The register loads only when it is empty and
only in a cycle without a freeze, and core reset clears it. While it is full,
the event queue's head waits and no ageing or flush operation enters. A kept
event costs its own two cycles as before, and its follower usually no more.
Where the event ahead of the kept one ended its run a cycle before it, the
follower's result comes while that run's write-back is held and the next read
entry waits one cycle. The kept event's
own eviction is not an operation and goes ahead as in release 1.1.

.. list-table:: Flops added
   :header-rows: 1

   * - Unit
     - Flops
     - What
   * - Stripe issue
     - 528
     - send queue (48 x 10), its head, pointers and count, the tag of a new stripe, flush count
   * - Stripe issue
     - 174
     - third beat register with its flags, the entry of each beat and of the beat at the pins, three-way pointers and their copies, read data flag
   * - In-flight store
     - 51
     - one flag per entry for a descriptor not yet sent, two flags of the completion check, the walk's read data flag
   * - Directory
     - 42
     - follower register
   * - Stripe issue
     - -9
     - the snapshot's tag and hand-over flag, no longer needed

That is 786 flops by the RTL. Synthesis of the patched copy gives 809 more
registers and 3,155 more cells than release 1.1's resynthesis (68,782 against
65,627 cells). The header
shares the 48-way selection of key and count with the notice walk, since a
walk never starts in a cycle that loads a header.

Paths that the change lengthens
-------------------------------

.. list-table:: Release 1.1 layout, sign-off database and SS parasitics of run 10, functional mode, worst setup slack from OpenSTA
   :header-rows: 1

   * - Path
     - Slack in release 1.1
     - Change
   * - into the in-flight SRAMs' chip enable
     - +56.7 ps
     - the completion check also reads the entry's unsent flag, and the enable ORs two more requests
   * - into the notice walk's key and count
     - +64.9 ps
     - one 2:1 level ahead of the 48-way selection (header or walk)
   * - into the beat registers
     - +95.0 ps
     - the source is the SRAM read data and the shared selection, no longer the snapshot register
   * - into the stage 2 fields (kind, record, sequence number, follower flag)
     - +197 to +298 ps
     - the late keep condition now selects them; it reaches stage 2's valid flag with +206 ps
   * - into the completion check
     - +89.0 ps
     - waits also while the stripe issue reads
   * - into the descriptor pins
     - +86.3 ps
     - one AND-OR of three beat registers instead of a 2:1 multiplexer

Write-back without slots. The first layout of release 1.2 (run 12) kept the
slots, and its runs of two and four missed their goals at sign-off. A second
pending write would have cost a 512-bit row register next to the insert
network. We removed the slots instead: two control flops take the place of
the slot flop, and no storage is added.

A read entry (an event of a new key, or an ageing or flush operation) now
enters stage 1 in any cycle in which stage 2 is empty. Reads go first: the
pending result is written to the directory and the bucket store in the first
cycle in which neither is read. A result that a read holds in its first cycle
must be written in the next, so a flop (``result_waited``) marks it, and a
read entry waits in that cycle (``write_due``). The next cycle is always free
of other reads. The entry that read the directory in the first cycle left
stage 2 occupied, so nothing reads the directory behind it and stage 3 holds
no reading event a cycle later. A row read in the first cycle belongs to an
event whose stage 2 cycle kept every read entry out, so the cycle after it
has no row read either. A result therefore waits at most one cycle, and
because read entries are at least two cycles apart, the next result of another
bucket cannot overwrite it. The same argument keeps every forwarding rule of
release 1.1. An event of a new key is at least two cycles behind any other
bucket's event, so stage 2 finds the events ahead at stages 4 and 5 or their
result in the pending register, as before.

Stage 2's keep lasted one slot, with its second cycle given by the slot
parity. A flop (``keep_more``) now gives the second cycle, so a kept event
still stays two cycles and the events ahead have left stage 5 when it goes on.

.. list-table:: Runs of r events of one key, then another key, cycles a run
   :header-rows: 1

   * - r
     - with slots
     - without slots
     - requirement
   * - 1
     - 2
     - 2
     - 2
   * - 2
     - 4
     - 3
     - 3
   * - 3
     - 4
     - 4
     - 4
   * - 4
     - 6
     - 5
     - 5

The write enable now follows the entry decision in the same cycle
(``dir_write = result_pending & ~dir_read & ~row_read & ~freeze``), where it
came from flops before. It drives the directory's write enable and address
select and, as ``row_write``, the bucket store, whose two groups decode it by
way bit 1 as before. The directory's chip enable is the OR of the read and the
write, so it is low in a frozen cycle, and stage 2 keeps the read data of its
event while the pipeline is frozen. The flops ``keep_more`` and
``result_waited`` change only in cycles without a freeze, and core reset
clears them. ``result_waited`` is also cleared at the end of BIST, with the
pending result.

What stays open
---------------

Sustained rates. Release 1.2's figures above are taken from short patterns
that start with every in-flight entry free. Over long streams with each
completion returned as soon as its stripe is in flight, its notice port
limits it: one bucket settles at 1.688 cycles per event against 1, and runs
of 2, 3 and 4 events of one key in turn with another at 3.375, 5.062 and
6.750 cycles a run against 3, 4 and 5 (release 1.3's bench on release 1.2's
RTL, 24,000 and 24,585 events, second half). Release 1.3 meets them all.

The ECO
-------

``make eco2-layout`` resynthesizes the patched copy, finds and proves the
patch against the netlist of release 1.1's layout, and runs
``flow/eco2_functional.tcl`` on release 1.1's final database, which it leaves
as it is. The patch is far larger than the change: 14,642 cells for 3,773
changed inputs in run 12, because the intake's 983 queue registers follow
the event queue's ready again and the beat selection and the send queue are
new. The new flops are stitched into their groups' chains within 2% and
take their clock from an existing leaf within 3 um of its sinks, or from a
copy of a nearby leaf's driver placed among them. The incremental route of
the changed nets overflowed in run 12 (106 gcell edges), so the stage fell
back to a full route of every signal net, which passed after the new cells
were spread from the overflowed edges. Sign-off passes every check but the
goals of runs of two and four (run 12, ``runs/12_release_1_2_layout.rst``),
and the placed utilization rises to 57.6% inside the frozen outline.
Synthesis alone puts release 1.2's RTL 494 um2, a point of the core, over
release 1.1's, whose layout holds 56.2%, so the floorplan's band of 56% with a
point either way is out of reach for the patch as it stands. Run 15 tried area
recovery on the ECO's placement (hold and repair buffers with slack to spare
removed, cells downsized): it reached 57.1% at most while setup held, and the
route then overflowed, so release 1.2 is built without it
(``runs/15_release_1_2_area_recovery.rst``). An RTL with fewer new flops (the
send queue's 480 of the 786) is what could close it.
