Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported faults that they could
show, each with its failing case. Rows R1 to R13 come from that review of the
first plan, and rows S1 to S6 from a second review of the in-flight ordering
and the bucket pipeline in the revised plan. The specification carries every
fix below.

The last column names the tests and runs that cover each row. Those marked
"run" were run on the RTL of commit 49cccbd or on the layout of run 05 (see
the run records) and passed, unless the column says otherwise. The bench runs
were repeated in the release run 08 (commit 8ede64c) on the RTL, the
synthesized and the final netlist, and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Checking an event against the stripes in flight read one in-flight SRAM row per stripe of its key. A stream to one die and block matches every earlier stripe of that key, so with n stripes in flight each event needed n reads of a single-port SRAM. Intake fell to one event per n cycles, and from about n = 4 the flag missed its 7 cycles.
     - high
     - Each entry keeps its key and its 16 pages in flops, compared against every event in one cycle. The SRAMs hold only the records for the notices, with one write and one read per stripe. ``INFLIGHT_ENTRIES`` (48 to 64) is set after the first synthesis.
     - run: ``+test=workload`` (1.000 cycles per event within one bucket), sign-off slack in every mode at SS and FF (run 05)
   * - R2
     - The directory's fill count was written in stage 2, before the insert stage knew whether the event was an absorbed repeat or an invalidate of an absent page, so the count drifted and a stale record of an older bucket was issued and cleaned. A full row's way was freed while two events of its key were past the lookup, and a new key took the way and lost them.
     - high
     - The insert stage owns fill count and validity, and the write-back follows its result. Lookups forward from every pending write. A way stays allocated while an event of its key is past the lookup.
     - run: ``+test=cases``, ``+test=random``. The pipeline model has one key and does not reach this case
   * - R3
     - At one event per two cycles across buckets, one event's write-back and the next event's read fell on the same edge of the single-port directory and bucket store. One of them slipped and the rate became one event per three cycles.
     - high
     - Reads take odd cycles and writes even cycles, as in the specification's stage table.
     - run: ``+test=workload`` (1.957 cycles per event across buckets). The pipeline model has one key and does not reach this case
   * - R4
     - With the intake stalled behind a held bucket, an accepted dirty event waited unmatched while its page's stripe completed, and the notice cleaned a page written again. Making the completion wait for the intake deadlocks, because the completion waits on the event, the event on the bucket, and the bucket on the entry that the completion frees.
     - high
     - Every accepted event is matched from the broadcast, which never waits on the bucket pipeline, and a completion never waits on the intake. The fixed delay first chosen for reading the flags was later replaced (S1).
     - run: ``+test=cases`` (full in-flight table with a re-dirty held in the intake), ``+test=replay`` (event waiting at the port), ``model/flc_messages.m`` (deadlock)
   * - R5
     - An invalidated page of an in-flight stripe was cleaned after the cache had reused its frame for another page. The notice carried only frame and page, so the cache cleaned data that was never flushed.
     - high
     - Invalidates go through the same match and mark the record dropped. A notice carries die, block, page, frame and an action.
     - run: ``+test=cases``, ``+test=random``
   * - R6
     - A stripe that left from the insert stage while a re-dirtying event of its key was still between the port and the insert stage got its flag only in cycle 8 or 9. The stage count also left out the registered SRAM outputs.
     - medium
     - The stage table counts the registered SRAM outputs. The compare against the events in flight at the snapshot was first made against stages 0 to 4 and is now the sequence-number history of S2.
     - run: ``model/flc_pipeline.m``, ``+test=cases``, ``+test=replay`` (event accepted with an aged snapshot)
   * - R7
     - The directory's valid bits lived only in the SRAM. From a random or all-ones start the first event found its set full, evicted a garbage bucket and issued a stripe of frame 0x3FFFFF, whose notice cleaned a frame that was never flushed. A core reset alone or the end of BIST left the same garbage.
     - high
     - One valid flag per set in flops, cleared by core reset and at the end of BIST.
     - run: ``+test=resets``, ``+test=bist``, sign-off's netlist runs from random and all-ones starts (run 05), the four-state simulation on RTL and final netlist
   * - R8
     - The APB flops of a group sat under their own multiplexer and tree (a few hundred sinks, 60 to 100 ps) beside the core flops (about 300 ps). One shift clock reached its group's flops about 200 ps apart, and the stagger ranged from 1.05 to 1.45 ns.
     - medium
     - Every sink under a group's multiplexers, core, APB and gated alike, is balanced to one insertion delay, and the stagger is measured at every flop.
     - run: stagger at every flop of the routed design, 45.1 ps at SS and 28.1 ps at FF from 1.25 ns (run 05), ``+test=shift``
   * - R9
     - With ``scan_en`` free in capture every group multiplexer was live, and the crossing check made each strip a clock domain of its own, so every path between strips failed as an unsynchronized crossing.
     - medium
     - ``scan_en`` is held by case analysis in every mode (0 in capture), because the tester changes it only with every clock stopped.
     - run: sign-off crossings and slack in capture mode (run 05)
   * - R10
     - In shift mode the SRAM clocks hung from the core clock ahead of the group multiplexers, so the 11 macros' clock pins were unclocked and every SRAM input was an unconstrained endpoint.
     - medium
     - Each SRAM is clocked from its group's multiplexer, tapped early in that tree, and is idle in shift with its chip enable low.
     - run: the CI flow through global placement (unconstrained endpoints), sign-off slack in shift mode (run 05)
   * - R11
     - The kit's SRAM Liberty charges 2.69 pJ per cycle whether or not the macro is accessed (2.42 mW at 900 MHz), and adding the specification's figures on top counted the SRAMs at 46.6 mW. Each rail had one bump per 5,000 um2, half the density of the ASAP7 case that the grid was taken from, which roughly doubles the drop, and the grid had no power estimate behind it.
     - medium
     - Run-time copies of the Liberty views, made by a committed script, give 2.0, 1.6 and 0.8 mW per accessed macro and 0.05 mW idle in shift. The specification carries a power estimate (about 50 mW, 1.2 W/mm2), feeds each bump over its pad and sizes M8 and M9 for it.
     - run: sign-off IR on the functional workload, 1.33% on VDD and 1.23% on VSS, and on the shift workload, 0.79% and 1.10% (run 06)
   * - R12
     - The stripe number was the bare entry index, so a late or repeated completion after the entry was reused would clean the new stripe's pages before they were programmed.
     - low
     - The stripe tag adds a 2-bit generation, and a completion whose tag is not in flight is dropped and counted.
     - run: ``+test=cases`` (late and repeated completions), ``+test=replay`` (repeat after one to four reuses), ``+test=random``
   * - R13
     - The logic budget used an LVT flop's clock to output and setup (90 ps), where an RVT flop at SS takes about 130 ps.
     - low
     - The budget is about 860 ps of logic and wire per cycle.
     - run: sign-off slack at SS (run 05)
   * - S1
     - A page written again while its stripe's notices were being sent was reported clean, because the flags were read at a fixed delay after the completion was accepted and a notice could wait on ``notice_ready`` long after that.
     - high
     - Records stay in the match until their notice transfers, and the action is taken from the live state then. The cache follows the T-7 rule of the interface page for the last cycles.
     - run: ``+test=notice_window``, ``+test=replay`` (re-dirty while the notice waits), ``model/flc_messages.m``, ``model/flc_pipeline.m``
   * - S2
     - The compare at snapshot time missed the event directly behind the one that filled the bucket, and missed events still waiting in the intake during a stall, so their pages were later reported clean.
     - high
     - Events carry sequence numbers and the snapshot carries ``snap_seq``. Every younger event of the key is applied to the new entry from a history of the last 16 broadcasts.
     - run: ``model/flc_pipeline.m``, ``+test=cases`` (events while the snapshot waits for a free entry, which found an RTL fault, fixed in commit 93f942f), ``+test=replay``
   * - S3
     - A bucket row read before a delayed write-back lost a dirty page. X1 and X2 of bucket X (X2 forwarded), Y, and X3 entered stage 1 in cycles 1, 2, 3 and 5. X2's write-back slipped to an even cycle after X3's row read, so X3 read X without X2's page.
     - high
     - Every row read is checked against every pending row write and takes the newest. The next bucket's event is held for one slot when two last writes would need one even cycle.
     - run: ``+test=cases`` (this sequence for every pair of four keys of one set, gaps of 0 to 2 cycles; a copy without the forwarding lost pages). The pipeline model has one key and does not reach this case
   * - S4
     - After a failed program nothing told the cache which pages to queue again, so they stayed dirty in the cache with no flush queued.
     - medium
     - A requeue action, sent for each page of a failed stripe that was neither written again nor invalidated.
     - run: ``+test=cases``, ``+test=random``
   * - S5
     - The re-dirty flag and the drop mark did not record which came last, so a page written again and then invalidated, or the reverse, got the action of whichever mark the notice checked first.
     - medium
     - One state per record, and the youngest event decides.
     - run: ``+test=cases`` (both orders), ``+test=replay``, ``model/flc_messages.m``
   * - S6
     - A completion from before a core reset matched a new stripe that had received the same tag after the in-flight table restarted, and cleaned pages that were never programmed.
     - high
     - None in the block, which cannot tell an old completion from a new one once its table has restarted. The specification requires ``core_rst_n`` to stay low until the back-end has finished or cancelled every earlier stripe.
     - run: ``+test=resets`` checks only that a completion whose tag is not in flight after a reset is dropped. The rule itself is the integrator's and no block-level test can check it.

Open findings after the freeze
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - Two keys of one directory set sent alternately, each event to a different bucket, take 3.851 cycles per event in the workload run (3.957 in an earlier probe with another page pattern), not 2. The directory holds an event for one slot while another key of its set is in stages 3 or 4. The requirement asks for one event per two cycles across buckets. The specification states the rate without set conflicts, and the bench's across-bucket figure (1.957) uses one key per set, so neither shows it.
     - medium
     - None in this release. The RTL is frozen, and the hold keeps the directory write-back of one set in order. A forwarding path for a way of the same set from stages 3 and 4 would remove it. Traffic spread over sets keeps the stated rate, as the stress window shows at 0.50 events a cycle over four sets of four keys.
     - ``+test=workload`` prints ``FIGURE same_set_cycles_per_event`` (two keys of one set in turn) without judging it. Open miss in release 1.0, closed in release 1.1 (below).

Release 1.1: the way bypass
---------------------------

Release 1.1 removes F1 with the way bypass of the change plan for release 1.1.
The plan was reviewed by a reviewer who had no part in it and read only the
specification, the interface and the plan. The table gives each finding with
what was done. Findings 1 to 3 came from the plan's wording, which left out
rules that the RTL patch has; the plan now states them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - E1
     - A full set (K1 to K4), dirty K1 then a new key T of the set. T is kept in stage 2 in cycle c+1, and an event entering stage 1 in the odd cycle c+2 would overwrite T, be lost, or read its row in an even cycle.
     - high
     - Nothing enters in c+2: a read entry needs an empty stage 2, and stage 2 still holds T, because the keep drives stage 2's valid flop in c+1. An entry of T's own key is blocked from the early term in both cycles. The plan states this now.
     - ``model/flc_pipeline.m`` (bypass runs, cover "event kept for a slot"), ``+test=cases`` (full set with a new key that must evict while another key is in the pipeline)
   * - E2
     - An ageing or flush operation of the set entering while T is kept, and T evicting the due way that the operation frees, so the bucket is issued twice.
     - high
     - An operation needs an empty stage 2, so none enters while T is kept. An operation at stage 4 or 5 holds its way in the bypass like an event, since its key is the bucket's own, so T is kept and then takes the freed way. The plan states this now.
     - ``+test=cases`` (ageing and flush sweeps, both outcomes seen), ``model/flc_pipeline.m`` (run with an ageing operation)
   * - E3
     - K1a, K1b, then T of the same full set: the keep condition lapses in the odd cycle after T is kept, and T's row read lands in an even cycle with K1b's pending write.
     - medium
     - The keep has a parity term: an event of a new key in stage 2 in an odd cycle stays. The plan states this now.
     - ``model/flc_pipeline.m`` (assertion "kept event still finds a way held", read and write never in one cycle)
   * - E4
     - Runs of one key in turn with another key of its set: the event of the same key right behind a lookup that sees a held way waits one cycle, which flips the run's parity, so runs of three take six cycles a run, as in release 1.0.
     - medium
     - Release 1.1 closed this with "None" on a reading of the requirement's rates as covering only runs of one event and one long run. That reading is withdrawn: a run of r events is one change of bucket and r-1 events that stay in the open bucket, so it may take 2 + (r-1) cycles. Release 1.2 removes the early block with the follower register, and runs of three take four cycles. Runs of two and four take four and six cycles in every release, because a new key enters only behind an empty stage 2 in an odd cycle, and stay open (``signoff/pending``).
     - ``+test=workload`` of the release 1.2 bench (``run_<r>_same_set`` and ``run_<r>_other_set`` for r = 2, 3, 4, judged as goals in sign-off of release 1.2).
   * - E5
     - The pipeline model had one key and no directory, so the bypass behind a constant there would check nothing. The bench's figure covered runs of one only.
     - medium
     - The pipeline model now has the directory with its sets, ways, slots, admission and the bypass, and runs with the bypass on and off. The bench has the directed cases above.
     - ``make model`` (eleven runs, no counterexample, the bypass caught without its free mask), ``+test=cases``
   * - E6
     - The plan's timing table bounds the keep path by the stage 2 flops' slack, which it does not share.
     - low
     - The keep drives four flops only. Its slack is taken from the ECO layout.
     - sign-off of run 09: the worst setup path of release 1.1, +19.4 ps at SS, runs from ``u_directory.s2[0]`` to ``u_directory.s3[104]`` (stage 2 into stage 3); the plan gave the stage 3 flops +76.2 ps in release 1.0
   * - E7
     - (bench) Buckets of any sets that fill in consecutive slots hold the pipeline while the first descriptor goes out: 2.125 to 2.188 cycles per event if two to four keys fill together, and 2.234 for sixteen keys of different sets.
     - high
     - Release 1.1 spread the fills in its bench, so no judged figure showed this. Release 1.2 frees the snapshot register at the hand-over and sends descriptors from the in-flight store through a send queue, and every pattern takes 2.000.
     - ``+test=workload`` of the release 1.2 bench, plain round robin from empty buckets (two, three and four keys of one set, two, four and sixteen keys of different sets), failing above 2.0.
   * - E8
     - (bench) Release 1.0's ``+test=resets`` fails at 6 of 16 seeds: stale completions go on while ``CPL_DROPPED`` is read, and the expected value is taken before the read reaches the core.
     - low
     - A bench fault. Release 1.1's bench stops stale completions around the two counter checks. Release 1.0's locked bench stays as it is and passes at the seed that sign-off runs.
     - ``+test=resets`` of release 1.1 at seeds 1 to 16 in Verilator and the simulator, with and without the ECO

Mutants that no port shows
--------------------------

The sign-off's mutants check leaves three mutants that we answer with an
argument rather than a test. Each changes which SRAM row is used, when an
SRAM is enabled, or the absolute value of a count that the logic only ever
compares with itself, so no port, register or test mode of the block can show
the difference.

A fourth, ``u_mbist.address[0]`` inverted in ``~address[0]``, gives every bit
of a word the same value in the second background, so BIST writes alternating
solid words instead of a checkerboard. ``+test=bist_fault`` now catches it with
a bridge between two neighbouring bits of one word in the SRAM model, which
only the checkerboard finds.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Mutant
     - What it changes
     - Why nothing outside the block shows it
     - What would show it
   * - ``u_directory.u_sram.addr[2]`` inverted in ``bist_sel ? bist_addr : addr``, in the directory's SRAM wrapper
     - Every functional access of the directory SRAM goes to row s xor 4 instead of row s. This covers the stage 1 read, the write-back of the pending result and the reads of ageing and flush. The BIST port is unchanged.
     - The functional side reads only rows that it has written itself through the same inverted bit, so the rows are just renumbered and every read returns what was last written for that set. A row is read as data only after a functional write has set the valid flag of its set, and core reset and the end of BIST clear every valid flag (R7), so the function never reads what BIST left. BIST in turn writes every word (March C- element up(w0)) before it reads any, so it never sees what the function left. No port or register gives a row number, and scan shift holds the chip enable low.
     - A look at the array itself, such as a BIST that reads before it writes or reports fail addresses, or a defect at a known row, which would disturb set r xor 4 instead of set r. The models' fault plusargs could show this in simulation, but the block's functional behaviour with a faulty directory is not specified, so such a test could not be checked against the specification.
   * - ``'rst | mbist_clear'`` stuck at 0 in the logic of ``u_directory.epoch``
     - The age epoch is no longer cleared by a core reset or at the end of BIST, and carries on from the value it held.
     - The epoch is only used relative to stamps, modulo 4. A bucket is due when its stamp equals the epoch less 2, the victim is the way with the largest epoch less stamp, and the per-set summary and the hold on the advance index stamps the same way. Everything else that holds a stamp is cleared at the same time: the set valid flags, which mask the stamps left in the SRAM rows, the three summary vectors, the pending result, the tick and the armed advance. The pipeline stages, whose rows carry stamps, are cleared by core reset and are empty at the end of BIST, because nothing enters them while BIST runs. After either clear the first bucket therefore takes the current epoch as its stamp, and every later compare gives the same result as it would from zero. The tick restarts at 1 in both cases, so the advances come at the same times. The epoch is not in ``STATUS`` or any other register.
     - A read of the epoch itself, through a register or a scan unload. ``+test=resets`` runs ageing across a core reset (five keys of one set, so that one is evicted, are open when the reset falls part-way through an epoch, and six buckets opened afterwards must leave aged within two periods), and the mutant still passes it, as the argument predicts.
   * - ``u_inflight.sram_ce`` stuck at 1
     - Both in-flight record SRAMs are enabled in every cycle. In a cycle with no snapshot write and no completion read they read the row of the entry named by the last completion's tag.
     - The read data are used only by the notice walk, from the read that starts it until its last notice, and during a walk the extra reads return the same row. The completion port stays not ready from the acceptance of a completion until its entry is released, so the tag that addresses the read holds. The entry stays busy until after its last notice, so no snapshot writes that row, and a snapshot write in the same cycle is a write and leaves the read data alone. Outside a walk the read data are not used. In BIST the wrapper takes its chip enable from the BIST port, and in scan shift it holds it low.
     - Power. Both macros are accessed in every functional cycle instead of about once per stripe and notice walk, which a power or IR analysis with the access energies of the specification, section Memories, or a supply current measurement would show.

Release 1.2: the send queue and the follower register
-----------------------------------------------------

The change plan of release 1.2 was reviewed by a reviewer who had no part in
it and read only the specification, the interface and the plan, working
cases by hand. Most findings were rules that the plan left unstated and that
the RTL patch has; the plan now states them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - G1
     - A new key's first event is kept in stage 2 with three more events of its key behind it. If the follower register loaded whenever stage 1 held an event of the kept key, the third event would overwrite the second and its page would be lost.
     - high
     - The follower register loads only when empty, the event queue's head waits while it is full, and the follower enters stage 2 ahead of the queue.
     - ``+test=cases`` (kept event with one, two and three followers)
   * - G2
     - A keep in a cycle in which a snapshot waiting for an entry freezes the pipeline would put the follower in two places; a block on every operation would also block the kept event's own eviction; the follower's valid flag needs a reset.
     - medium
     - The follower loads only without a freeze, only ageing and flush operations wait for it, and core reset clears it.
     - ``+test=cases`` (the same with the in-flight entries used up)
   * - G3
     - The plan's priority table, read literally, let the stripe issue hold the SRAM read data while waiting on ``desc_ready``, so a notice walk could wait on ``desc_ready``; a back-end that holds ``desc_ready`` low until its completion is taken would deadlock.
     - medium
     - The stripe issue gives the read data up once every beat register is full and reads its row again when one frees.
     - ``+test=cases`` (``desc_ready`` held low during a walk)
   * - G4
     - The five beats go out back to back only if the read again and the beat load each take one cycle; a register added on either path would open a gap while ``desc_ready`` stays high. The paths from the in-flight SRAMs to the beat registers are new.
     - medium
     - The plan forbids a register stage on these paths without a fourth beat register. Their slack is taken from the ECO layout.
     - bench-wide check of back-to-back beats; sign-off slack of release 1.2
   * - G5
     - A flush while flushed stripes sit in the send queue with ``desc_ready`` low: ``STATUS.flush_busy`` could read 0 before the last flushed descriptor was sent.
     - medium
     - A count of queued flushed stripes, the held snapshot and the beat registers' flush flags keep the bit high until the last beat of the last flushed descriptor transfers.
     - ``+test=cases`` (flush with a full send queue)
   * - G6
     - "In flight" had two meanings: if ``STATUS`` left out queued stripes, BIST could start with stripes queued and later send its test patterns as descriptors.
     - medium
     - ``STATUS`` counts every entry taken. A stripe is in flight, for its completion, once its descriptor's last beat has transferred; the interface says so.
     - ``+test=cases`` (completion for a queued stripe dropped, ``STATUS`` count)
   * - G7
     - Snapshots now transfer two cycles apart; if the next free tag moved on a cycle late, two stripes would take one entry.
     - medium
     - The store chooses its next free entry from entries neither busy nor just reserved, so a snapshot may transfer in every cycle.
     - ``+test=workload`` (fills in consecutive slots), ``+test=cases`` (fill then flush of one key)
   * - G8
     - If the unsent flag cleared at the first read, an early completion could free the entry while the descriptor still needed its row.
     - low
     - The flag clears at the transfer of the descriptor's last beat.
     - ``+test=cases``
   * - G9
     - Each descriptor read during a notice walk costs the walk about seven cycles, and a completion is taken only after the last notice of the one before. At one stripe every 16 cycles the notice port then sends 16 notices in 27, the entries run out, and a long stream into one bucket settles at 1.688 cycles per event in release 1.2.
     - high
     - Release 1.3: the next completion is checked and its records are read into a walk register while the current walk's notices go out, so in a stream into one bucket walks follow each other at one notice per cycle, and descriptor reads no longer touch the walk's records.
     - ``+test=workload`` (same-bucket phase of 24,000 events, judged on the second half)
   * - G10
     - About 780 new flops, most of them at the east end, would lengthen the chains of one scan group by about 20% against the 2% target.
     - medium
     - The ECO spreads the new flops over the four groups and the own chain check holds the 2% target.
     - own chain check on the release 1.2 layout
   * - G11
     - The plan's flop figures did not add up and the queue depth was fixed at 48.
     - low
     - Figures corrected; the queue depth follows ``INFLIGHT_ENTRIES``.
     - Not a test.
   * - G12
     - Smaller points left open: the row of a read again, the reset of each new control flop, ``STRIPES`` on the ``desc_last`` transfer, BIST and the read data flags, and the documents to update.
     - low
     - The plan and the specification state them. BIST runs only with no entry taken, so no read data flag is in use when it starts.
     - ``+test=bist``, ``+test=resets``


Release 1.2: write-back without slots
-------------------------------------

The removal of the slots was reviewed by a reviewer who had no part in it and
read only the specification, the interface and the plan. The reviewer also
checked random sequences of runs against a small cycle model of the rule as
the documents give it. Most findings were rules that the documents left
unstated. The RTL already had them, and the documents now state them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - H1
     - The plan said that the directory's chip enable is the OR of the read and the pending flag. Then a freeze with a write due (stage 5 waiting on an in-flight entry) would read the directory while an event waits in stage 2 on its read data, and that event would choose its way from another set's word.
     - high
     - A plan error. The chip enable is the OR of the read and the write, and the write is low in a frozen cycle, so nothing is read or written while the pipeline is frozen. The plan states this now.
     - ``+test=cases`` (frozen pipeline with all 48 entries held, a run ending at each position)
   * - H2
     - If a superseded result could mark ``result_waited``, runs of two would take four cycles again.
     - medium
     - A newer result of the same bucket replaces the held one and clears the mark. The specification's example now says so.
     - ``+test=workload`` (runs of 2 take 3.000 cycles a run)
   * - H3
     - ``keep_more`` and ``result_waited`` were not defined for frozen cycles. A kept event could leave stage 2 while the event ahead was still in stage 4.
     - medium
     - Both change only in cycles without a freeze. The plan states this.
     - ``+test=cases`` (frozen pipeline, kept event with followers), ``make model``
   * - H4
     - An event of the same key after idle cycles, taken as a follower, would read nothing and lose a page.
     - medium
     - Only an event directly behind stage 2 of the same key (or the follower register) reads nothing, as the stage table says. Any other event is a read entry.
     - ``+test=cases`` (X1 X2 Y X3 with 0 to 3 idle cycles)
   * - H5
     - The plan did not say that the bucket store decodes its shared write by way bit 1.
     - medium
     - The decode is unchanged from release 1.0. The plan states it.
     - ``+test=cases`` (X and Y in both bucket store groups)
   * - H6
     - The write enable now follows the entry decision and the freeze in the same cycle, and drives nine macros' write enable and address. The plan's table of lengthened paths left it out.
     - medium
     - Listed in the plan. Sign-off of run 13 passes slack (setup +15.7 ps at SS) and electrical on the final layout.
     - sign-off slack of run 13
   * - H7
     - An ageing or flush operation might never enter while runs of two of its set stream.
     - medium
     - An operation request stops the event queue's head, so stages 3 and 4 empty and the operation enters. This is release 1.1's rule, unchanged.
     - ``+test=cases`` (runs of two during ageing and flush)
   * - H8
     - A kept event's follower can cost a cycle when the run ahead ended a cycle before the kept event.
     - low
     - None. It arises only on an eviction beside a held way. The plan states it.
     - ``+test=cases`` (kept event with followers, then another key)
   * - H9
     - The sources of the directory word after stage 2, the results of ageing, flush and eviction, and whether the ageing sweep reads count as reads were not restated.
     - low
     - Unchanged from release 1.1 and given in the specification's sections Stages and Count and validity. Operations enter stage 1 like new keys and their reads count.
     - ``+test=cases`` (X1 X2 Y X3 with both keys in one set)
   * - H10
     - A pending write-back across the start of BIST.
     - low
     - The interface lets ``mbist_en`` rise only with the streams stopped, a flush ended and no entry taken, but an ageing operation may still be in the pipeline. The end of BIST clears the pending result and ``result_waited`` with the set flags, so its write-back never brings a set back.
     - ``+test=bist``, ``+test=resets``
   * - H11
     - Text errors: the example said two cycles sooner (one is right) and named the insert stage where the pending register forwards; the rates of release 1.2 were given before a run had measured them; slots were still named.
     - low
     - Corrected. The rates name run 13.
     - Not a test.
