-- Event pipeline of the flush coalescer, its bucket directory and its in-flight store, one rule firing
-- per core cycle.
--
-- The sizes are far below the block's, and each run leaves something out. A set has at most two ways
-- instead of four. A lookup finds at most one other key holding a way (stages 4 and 5 never hold two keys
-- at once), so two ways give a held way beside a resident bucket, but the victim is never chosen among
-- more than two. Buckets hold two records instead of 16 (one in the run with three entries) and a key
-- has two pages. A run has at most four events, and at most three with three keys or with an ageing
-- operation, so with three keys the held way is never one that its own event frees. At most three events
-- lie between acceptance and insertion (four in one run of the follower register), where the block
-- allows 16. Age stamps are not kept: the victim of an eviction and the way that an ageing operation
-- takes are picked freely, which allows more than the block does. A flush takes its way in the same
-- manner and is not modelled apart from ageing. The whole pipeline stops while a snapshot waits for its
-- entry (or for a descriptor's second read), where the block stops once stage 5 holds an event. BIST,
-- the epoch and the per-set ageing summary are left out, and the back-end offers a completion in a step
-- of its own between two cycles.
--
-- Releases 1.0 and 1.1 leave out descriptors and the record SRAMs. A stripe goes to the back-end as it
-- transfers, the tag check waits in the cycle after a transfer rather than in it, and notices start one
-- cycle after the check rather than two.
--
-- Release 1.2 (SEND_QUEUE) has the send queue, the SRAM port with its held read data, and five beats
-- through three beat registers. The registers are kept as an in-order list, without their rotating
-- pointers. They hold no data: a header only names its entry, since its key and count come straight
-- from the entry flops, and a record beat is checked against its stripe as it loads. Beat b carries
-- record b-1, and the beats past the bucket's records carry nothing. Stripe reasons and the flush count
-- are left out. The back-end completes a stripe once its last beat has left, so only a stale tag that
-- matches a reused entry of the same generation could find a descriptor still unread. No run reaches
-- that, and the dropping of such a completion is not exercised.
--
-- FOLLOWER adds the follower register of release 1.2. Its two larger runs, with four events outstanding
-- or with an ageing operation, leave the send queue off. With it, the ageing run takes three and a half
-- minutes, and four events of two keys take nearly four even with three outstanding.
--
-- Releases 1.0 and 1.1 split time into slots of two cycles. A read entry waits for an odd cycle, and the
-- pending result is written in an even one. Release 1.2 (ANY_CYCLE) drops the slots. The pending result
-- is written in the first cycle in which neither the directory nor the bucket store is read. Once a read
-- has held it, it is due (write_due) in the next cycle that moves, and a read entry or an operation waits
-- in that cycle. keep_more marks the second cycle of a kept event in stage 2. One release 1.2 run gives
-- each key a single page, so that four events of two keys fit in five minutes with the send queue.

const
  KEYS: 1;
  SETS: 1;
  WAYS: 1;
  WAY_BYPASS: true;       -- release 1.1, false for release 1.0
  SEND_QUEUE: false;      -- release 1.2
  FOLLOWER: false;        -- release 1.2, needs WAY_BYPASS
  ANY_CYCLE: false;       -- release 1.2, write-back in any cycle without a read, needs FOLLOWER
  PAGES: 2;
  ENTRIES: 2;
  BUCKET_SIZE: 2;
  GENERATIONS: 4;
  EVENT_BUDGET: 4;
  OP_BUDGET: 0;           -- ageing or flush operations
  OUTSTANDING_LIMIT: 3;   -- events between acceptance and insertion, scaled down from 16
  INTAKE_DEPTH: 2;
  REFLECT_AGE: 7;         -- a notice must reflect every event at least this many cycles old
  RESET_BUDGET: 1;
  REPEAT_BUDGET: 1;
  BEAT_REGISTERS: 3;
  RECORD_BEATS: 4;        -- beat b carries record b-1, if the bucket has one

type
  Key: 0..KEYS-1;
  SetIndex: 0..SETS-1;
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  Generation: 0..GENERATIONS-1;
  Seq: 0..EVENT_BUDGET-1;
  SeqCount: 0..EVENT_BUDGET;
  Slot: 0..BUCKET_SIZE-1;
  Fill: 0..BUCKET_SIZE;
  Age: 0..REFLECT_AGE;
  IntakeSlot: 0..INTAKE_DEPTH-1;
  IntakeFill: 0..INTAKE_DEPTH;
  ShadowSlot: 0..OUTSTANDING_LIMIT-1;
  ShadowFill: 0..OUTSTANDING_LIMIT;
  WorkStage: 3..5;
  QueueFill: 0..ENTRIES;
  BeatRegister: 0..BEAT_REGISTERS-1;
  BeatFill: 0..BEAT_REGISTERS;
  BeatIndex: 0..RECORD_BEATS;   -- 0 is the header

  Op: enum { DIRTY, INVAL, AGE };
  RecordState: enum { NONE, STAYS_DIRTY, DROPPED };
  Action: enum { CLEAN, STAYS_DIRTY_ACTION, DROPPED_ACTION, REQUEUE };

  LoggedEvent: record
    inval: boolean;
    key: Key;
    page: Page;
    age: Age;
  end;

  SeqReg: record
    valid: boolean;
    seq: Seq;
  end;

  EntryReg: record
    valid: boolean;
    entry: Entry;
  end;

  -- Record SRAM read data
  ReadData: record
    pages: array [Slot] of Page;
    row: Entry;               -- checker only
  end;

  -- A beat register. Record beats are checked as they load, so their data are not kept.
  Beat: record
    entry: Entry;
    index: BeatIndex;
  end;

  IntakeEvent: record
    seq: Seq;
    broadcast: boolean;
  end;

  -- A bucket as the specification defines it, one per key
  Bucket: record
    count: Fill;
    pages: array [Slot] of Page;
  end;

  -- Directory way and row. The key stands for the tag and the set.
  WayField: record
    valid: boolean;
    key: Key;
    count: Fill;
  end;

  DirRow: array [Way] of WayField;

  -- Bucket store row, its records defined up to count
  Row: record
    count: Fill;
    pages: array [Slot] of Page;
  end;

  Lookup: record
    valid: boolean;
    op: Op;
    set: SetIndex;
    key: Key;
    seq: Seq;
    forward: boolean;
    absorb: boolean;
    written: boolean;
    snap_seq: SeqReg;
    op_way: 0..WAYS;          -- WAYS when nothing is due
    kept: boolean;            -- checker only
  end;

  Work: record
    valid: boolean;
    op: Op;
    set: SetIndex;
    key: Key;
    seq: Seq;
    way: Way;
    noop: boolean;
    read: boolean;
    fresh: boolean;
    issue: boolean;
    snap_key: Key;
    snap_count: Fill;
    snap_seq: Seq;
    count: Fill;
    dir: DirRow;
    row: Row;                 -- read in stage 3
    forward: boolean;         -- stage 5
    absorb: boolean;          -- stage 5
    kept: boolean;            -- checker only
  end;

  Result: record
    valid: boolean;
    pending: boolean;
    set: SetIndex;
    way: Way;
    dir: DirRow;
    row: Row;
  end;

  Snapshot: record
    valid: boolean;
    key: Key;
    count: Fill;
    pages: array [Slot] of Page;
    seq: Seq;
    entry: Entry;
  end;

  InflightEntry: record
    busy: boolean;
    live: boolean;
    generation: Generation;
    key: Key;
    count: Fill;
    pages: array [Slot] of Page;
    state: array [Slot] of RecordState;
    unsent: boolean;          -- descriptor not yet read out
    snap_seq: Seq;            -- checker only
    notices_sent: Fill;       -- checker only
  end;

  OlderState: record
    valid: boolean;
    entry: Entry;
    state: array [Slot] of RecordState;
  end;

  Notice: record
    valid: boolean;
    entry: Entry;
    rec: Slot;
    key: Key;
    page: Page;
    last: boolean;
    failed: boolean;
    action: Action;
  end;

  CompletionPort: record
    valid: boolean;
    entry: Entry;
    generation: Generation;
    failed: boolean;
    stale: boolean;           -- checker only: no stripe of this tag is in flight
  end;

var
  -- checker state
  log: array [Seq] of LoggedEvent;
  logged: SeqCount;
  events_left: 0..EVENT_BUDGET;
  resets_left: 0..RESET_BUDGET;
  repeats_left: 0..REPEAT_BUDGET;
  at_backend: array [Entry] of boolean;
  last_completed_valid: boolean;
  last_completed: CompletionPort;

  -- intake
  intake: array [IntakeSlot] of IntakeEvent;
  intake_count: IntakeFill;
  match_reg: SeqReg;
  outstanding: 0..OUTSTANDING_LIMIT;

  -- bucket pipeline: stage 1 is the event queue's head, stage 5 inserts
  slot_odd: boolean;          -- releases 1.0 and 1.1
  keep_more: boolean;         -- ANY_CYCLE
  result_waited: boolean;     -- ANY_CYCLE
  head: SeqReg;
  s2: Lookup;
  work: array [WorkStage] of Work;
  last_seq: SeqReg;
  ops_left: 0..OP_BUDGET;
  dir: array [SetIndex] of DirRow;
  set_valid: array [SetIndex] of boolean;
  dir_rdata: DirRow;
  rows: array [SetIndex] of array [Way] of Row;
  result: Result;
  buckets: array [Key] of Bucket;
  applied_reg: SeqReg;
  snap: Snapshot;

  -- in-flight unit
  broadcast_reg: SeqReg;
  shadow: array [ShadowSlot] of Seq;
  shadow_count: ShadowFill;
  snap_q: Snapshot;
  older: OlderState;
  entries: array [Entry] of InflightEntry;
  free_valid: boolean;
  free_entry: Entry;
  cpl_port: CompletionPort;
  cpl_ready: boolean;
  cpl_q: CompletionPort;
  walking: boolean;
  walk_entry: Entry;
  walk_failed: boolean;
  walk_read_done: boolean;
  walk_rec: Slot;
  walk_key: Key;
  release_valid: boolean;
  release_entry: Entry;
  skid: Notice;
  notice_out: Notice;
  records: array [Entry] of array [Slot] of Page;
  rdata: ReadData;
  walk_row: boolean;

  -- stripe issue of release 1.2
  enqueue: EntryReg;
  send_queue: array [Entry] of Entry;
  queue_count: QueueFill;
  send_head: EntryReg;
  send_beat: BeatIndex;
  has_row: boolean;
  beats: array [BeatRegister] of Beat;
  beat_count: BeatFill;

  -- directory of release 1.2
  follower: SeqReg;

  -- checker state of release 1.2
  send_order: array [Entry] of Entry;
  order_count: QueueFill;
  pins_next: BeatIndex;
  pins_entry: Entry;

-- Event procedures

function action_of(inval: boolean): RecordState;
begin
  return inval ? DROPPED : STAYS_DIRTY;
end;

function to_action(s: RecordState; failed: boolean): Action;
begin
  switch s
    case NONE:
      return failed ? REQUEUE : CLEAN;
    case STAYS_DIRTY:
      return STAYS_DIRTY_ACTION;
    case DROPPED:
      return DROPPED_ACTION;
  endswitch;
end;

function event_hits(q: SeqReg; k: Key; p: Page): boolean;
begin
  return q.valid & log[q.seq].key = k & log[q.seq].page = p;
end;

-- Checker: the notice may show the youngest event of its page accepted REFLECT_AGE or more cycles ago
-- after the snapshot, or any event of its page younger than that one, but nothing older.
function notice_allowed(n: Notice): boolean;
var oldest_allowed: SeqCount;
var snap_seq: Seq;
begin
  snap_seq := entries[n.entry].snap_seq;
  oldest_allowed := EVENT_BUDGET;
  for s: Seq do
    if s < logged & s > snap_seq & log[s].key = n.key & log[s].page = n.page & log[s].age >= REFLECT_AGE then
      oldest_allowed := s;
    end;
  end;

  if oldest_allowed = EVENT_BUDGET & n.action = to_action(NONE, n.failed) then
    return true;
  end;
  for s: Seq do
    if s < logged & s > snap_seq & log[s].key = n.key & log[s].page = n.page &
       (oldest_allowed = EVENT_BUDGET | s >= oldest_allowed) &
       n.action = to_action(action_of(log[s].inval), n.failed) then
      return true;
    end;
  end;
  return false;
end;

-- The snapshot takes the youngest matching event after snap_seq, from the shadow or from the
-- broadcast register of this cycle.
function snapshot_state(rec: Slot): RecordState;
var result: RecordState;
begin
  result := NONE;
  for i: ShadowSlot do
    if i < shadow_count then
      alias s: shadow[i] do
        if s > snap_q.seq & log[s].key = snap_q.key & log[s].page = snap_q.pages[rec] then
          result := action_of(log[s].inval);
        end;
      end;
    end;
  end;
  if broadcast_reg.valid then
    alias s: broadcast_reg.seq do
      if s > snap_q.seq & log[s].key = snap_q.key & log[s].page = snap_q.pages[rec] then
        result := action_of(log[s].inval);
      end;
    end;
  end;
  return result;
end;

procedure refresh(var n: Notice);
begin
  if n.valid & event_hits(broadcast_reg, n.key, n.page) then
    n.action := to_action(action_of(log[broadcast_reg.seq].inval), n.failed);
  end;
end;

procedure clear_notice(var n: Notice);
begin
  n.valid := false;
  undefine n.entry;
  undefine n.rec;
  undefine n.key;
  undefine n.page;
  undefine n.last;
  undefine n.failed;
  undefine n.action;
end;

procedure clear_seqreg(var r: SeqReg);
begin
  r.valid := false;
  undefine r.seq;
end;

procedure clear_snapshot(var s: Snapshot);
begin
  s.valid := false;
  undefine s.key;
  undefine s.count;
  undefine s.pages;
  undefine s.seq;
  undefine s.entry;
end;

procedure clear_completion(var c: CompletionPort);
begin
  c.valid := false;
  undefine c.entry;
  undefine c.generation;
  undefine c.failed;
  undefine c.stale;
end;

procedure clear_entry(var e: InflightEntry);
begin
  e.busy := false;
  e.live := false;
  undefine e.key;
  e.count := 0;
  undefine e.pages;
  undefine e.state;
  e.unsent := false;
  undefine e.snap_seq;
  undefine e.notices_sent;
end;

procedure clear_walk();
begin
  walking := false;
  undefine walk_entry;
  undefine walk_failed;
  undefine walk_read_done;
  undefine walk_rec;
  undefine walk_key;
  walk_row := false;
end;

procedure clear_entryreg(var r: EntryReg);
begin
  r.valid := false;
  undefine r.entry;
end;

-- The read data are undefined while neither the stripe issue nor the notice walk holds them.
procedure clear_rdata();
begin
  undefine rdata;
end;

-- Checker: an entry is named by the send queue or the descriptor stream
function queued(e: Entry): boolean;
begin
  if (enqueue.valid & enqueue.entry = e) | (send_head.valid & send_head.entry = e) then
    return true;
  end;
  for i: Entry do
    if i < queue_count & send_queue[i] = e then
      return true;
    end;
  end;
  for i: BeatRegister do
    if i < beat_count & beats[i].entry = e then
      return true;
    end;
  end;
  return false;
end;

-- Directory procedures

function set_of(k: Key): SetIndex;
begin
  return k % SETS;
end;

procedure clear_way(var f: WayField);
begin
  f.valid := false;
  undefine f.key;
  undefine f.count;
end;

procedure clear_lookup(var l: Lookup);
begin
  l.valid := false;
  undefine l.op;
  undefine l.set;
  undefine l.key;
  undefine l.seq;
  undefine l.forward;
  undefine l.absorb;
  undefine l.written;
  undefine l.snap_seq;
  undefine l.op_way;
  undefine l.kept;
end;

procedure clear_work(var w: Work);
begin
  undefine w;
  w.valid := false;
end;

-- The newest copy of a directory way and of a bucket row: the last result, else the SRAM
function newest_way(s: SetIndex; w: Way): WayField;
var f: WayField;
begin
  if result.valid & result.set = s then
    return result.dir[w];
  elsif set_valid[s] then
    return dir[s][w];
  end;
  clear_way(f);
  return f;
end;

function newest_row(s: SetIndex; w: Way): Row;
begin
  if result.valid & result.set = s & result.way = w then
    return result.row;
  end;
  return rows[s][w];
end;

-- Checker: every valid way shows its key's bucket, with its count and records.
function way_matches(s: SetIndex; w: Way): boolean;
var f: WayField;
var r: Row;
begin
  f := newest_way(s, w);
  if !f.valid then
    return true;
  end;
  if set_of(f.key) != s | f.count = 0 | buckets[f.key].count != f.count then
    return false;
  end;
  r := newest_row(s, w);
  if r.count != f.count then
    return false;
  end;
  for i: Slot do
    if i < f.count & r.pages[i] != buckets[f.key].pages[i] then
      return false;
    end;
  end;
  return true;
end;

-- Checker: the number of valid ways of a set that show a key
function ways_of(k: Key): 0..WAYS;
var f: WayField;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    f := newest_way(set_of(k), w);
    if f.valid & f.key = k then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Checker: two events of different keys in stages 3 to 5 never take one way.
function one_owner(): boolean;
begin
  for i: WorkStage do
    for j: WorkStage do
      if i < j & work[i].valid & !work[i].noop & work[j].valid & !work[j].noop &
         work[i].set = work[j].set & work[i].way = work[j].way & work[i].key != work[j].key then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure reset_all();
begin
  for i: IntakeSlot do
    undefine intake[i];
  end;
  intake_count := 0;
  clear_seqreg(match_reg);
  outstanding := 0;

  -- The directory SRAM keeps its contents, which the cleared valid flags hide.
  slot_odd := true;
  keep_more := false;
  result_waited := false;
  clear_seqreg(head);
  clear_lookup(s2);
  for i: WorkStage do
    clear_work(work[i]);
  end;
  clear_seqreg(last_seq);
  for s: SetIndex do
    set_valid[s] := false;
    for w: Way do
      rows[s][w].count := 0;
      undefine rows[s][w].pages;
    end;
  end;
  undefine result;
  result.valid := false;
  result.pending := false;
  for k: Key do
    buckets[k].count := 0;
    undefine buckets[k].pages;
  end;
  clear_seqreg(applied_reg);
  clear_snapshot(snap);

  clear_seqreg(broadcast_reg);
  for i: ShadowSlot do
    undefine shadow[i];
  end;
  shadow_count := 0;
  clear_snapshot(snap_q);
  older.valid := false;
  undefine older.entry;
  undefine older.state;
  for e: Entry do
    clear_entry(entries[e]);
    entries[e].generation := 0;
  end;
  free_valid := false;
  undefine free_entry;
  cpl_ready := false;
  clear_completion(cpl_q);
  clear_walk();
  release_valid := false;
  undefine release_entry;
  clear_notice(skid);
  clear_notice(notice_out);

  -- Rows of free entries are undefined, so that a read of one fails.
  undefine records;
  clear_rdata();
  clear_entryreg(enqueue);
  undefine send_queue;
  queue_count := 0;
  clear_entryreg(send_head);
  send_beat := 0;
  has_row := false;
  undefine beats;
  beat_count := 0;
  clear_seqreg(follower);
  undefine send_order;
  order_count := 0;
  pins_next := 0;
  undefine pins_entry;

  -- The event log restarts with the sequence numbers.
  for s: Seq do
    undefine log[s];
  end;
  logged := 0;
end;

startstate
begin
  assert !FOLLOWER | WAY_BYPASS "the follower register needs the way bypass";
  assert !ANY_CYCLE | FOLLOWER "the write-back in any cycle needs the follower register";
  assert RECORD_BEATS >= BUCKET_SIZE "a record without a beat";
  for s: SetIndex do
    undefine dir[s];
  end;
  undefine dir_rdata;
  reset_all();
  events_left := EVENT_BUDGET;
  ops_left := OP_BUDGET;
  resets_left := RESET_BUDGET;
  repeats_left := REPEAT_BUDGET;
  for e: Entry do
    at_backend[e] := false;
  end;
  last_completed_valid := false;
  clear_completion(last_completed);
  clear_completion(cpl_port);
end;

-- A core reset. The back-end has finished or cancelled its stripes, but a completion that it was already
-- offering stays on the port until it is taken.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_all();
  for e: Entry do
    at_backend[e] := false;
  end;
  if cpl_port.valid then
    cpl_port.stale := true;
  end;
  last_completed_valid := false;
  clear_completion(last_completed);
endrule;

-- One core cycle. Every firing reads the registers of cycle t and writes those of cycle t+1. Events are
-- named by their sequence numbers, and the event log keeps their content and age.
-- offer_inval and offer_dirty pick a page, or PAGES for no event.
-- op_pick is 0 for no operation, 1 + w for an ageing operation that takes way w, and 1 + WAYS for one
-- that finds nothing due. victim_pick is the victim of an eviction.
-- The guard leaves out choices that change nothing, and tests the parameters before the state.
ruleset offer_inval: 0..PAGES; offer_dirty: 0..PAGES; key_pick: Key; notice_ready: boolean;
        desc_ready: boolean; op_pick: 0..OP_BUDGET * (WAYS + 1); victim_pick: Way do
rule "cycle"
  op_pick <= WAYS + 1 &
  (key_pick = 0 | offer_inval < PAGES | offer_dirty < PAGES | op_pick > 0) &
  (notice_ready | notice_out.valid) &
  (desc_ready | (SEND_QUEUE & beat_count > 0)) &
  (op_pick = 0 | ops_left > 0) &
  ((offer_inval = PAGES & offer_dirty = PAGES) | events_left > 1 |
   (events_left = 1 & (offer_inval = PAGES | offer_dirty = PAGES))) &
  (victim_pick = 0 | (s2.valid & !s2.forward & s2.op = DIRTY))
==>
  -- next-state copies
  var n_intake: array [IntakeSlot] of IntakeEvent;
  var n_intake_count: IntakeFill;
  var n_match_reg: SeqReg;
  var n_outstanding: 0..OUTSTANDING_LIMIT;
  var n_slot_odd: boolean;
  var n_keep_more: boolean;
  var n_result_waited: boolean;
  var n_head: SeqReg;
  var n_s2: Lookup;
  var n_work: array [WorkStage] of Work;
  var n_last_seq: SeqReg;
  var n_dir: array [SetIndex] of DirRow;
  var n_set_valid: array [SetIndex] of boolean;
  var n_dir_rdata: DirRow;
  var n_rows: array [SetIndex] of array [Way] of Row;
  var n_result: Result;
  var n_buckets: array [Key] of Bucket;
  var n_applied_reg: SeqReg;
  var n_snap: Snapshot;
  var n_broadcast_reg: SeqReg;
  var n_shadow: array [ShadowSlot] of Seq;
  var n_shadow_count: ShadowFill;
  var n_snap_q: Snapshot;
  var n_older: OlderState;
  var n_entries: array [Entry] of InflightEntry;
  var n_cpl_ready: boolean;
  var n_cpl_q: CompletionPort;
  var n_release_valid: boolean;
  var n_release_entry: Entry;
  var n_skid: Notice;
  var n_notice_out: Notice;
  var n_records: array [Entry] of array [Slot] of Page;
  var n_rdata: ReadData;
  var n_enqueue: EntryReg;
  var n_send_queue: array [Entry] of Entry;
  var n_queue_count: QueueFill;
  var n_send_head: EntryReg;
  var n_send_beat: BeatIndex;
  var n_has_row: boolean;
  var n_beats: array [BeatRegister] of Beat;
  var n_beat_count: BeatFill;
  var n_follower: SeqReg;
  var up: Notice;
  var up_ready: boolean;
  var pipe_moves: boolean;
  var snap_transfer: boolean;
  var sram_busy: boolean;

  -- record SRAM port of release 1.2
  var room: boolean;
  var send_start: boolean;
  var send_reread: boolean;
  var send_hold: boolean;
  var send_read: boolean;
  var header_fill: boolean;
  var record_fill: boolean;
  var send_done: boolean;
  var head_load: boolean;
  var port_taken: boolean;
  var read_start: boolean;
  var walk_reread: boolean;
  var row_taken: boolean;
  var walk_row_now: boolean;
  var accesses: 0..4;
  var accepted: 0..2;
  var unbroadcast: 0..INTAKE_DEPTH + 2;
  var found: boolean;
  var position: Slot;
  var hit: boolean;

  -- directory
  var dir_write: boolean;
  var dir_read: boolean;
  var row_read: boolean;
  var write_due: boolean;
  var second: boolean;
  var base2: DirRow;
  var base5: DirRow;
  var source: Row;
  var choice: Work;
  var count5: Fill;
  var insert_count: Fill;
  var ev_key: Key;
  var ev_inval: boolean;
  var op_set: SetIndex;
  var enter_set: SetIndex;
  var forward_ok: boolean;
  var read_ok: boolean;
  var op_ok: boolean;
  var event_enter: boolean;
  var op_enter: boolean;
  var key_conflict: boolean;
  var set_conflict: boolean;
  var produce5: boolean;
  var bypass4: boolean;
  var bypass5: boolean;
  var joined: boolean;
  var held: array [Way] of boolean;
  var hit_found: boolean;
  var hit_way: Way;
  var free_found: boolean;
  var free_way: Way;
  var hold2: boolean;
  var hold2_early: boolean;
begin
  n_intake := intake;
  n_intake_count := intake_count;
  n_match_reg := match_reg;
  n_outstanding := outstanding;
  n_slot_odd := slot_odd;
  n_keep_more := keep_more;
  n_result_waited := result_waited;
  n_head := head;
  n_s2 := s2;
  n_work := work;
  n_last_seq := last_seq;
  n_dir := dir;
  n_set_valid := set_valid;
  n_dir_rdata := dir_rdata;
  n_rows := rows;
  n_result := result;
  n_buckets := buckets;
  n_applied_reg := applied_reg;
  n_snap := snap;
  n_broadcast_reg := broadcast_reg;
  n_shadow := shadow;
  n_shadow_count := shadow_count;
  n_snap_q := snap_q;
  n_older := older;
  n_entries := entries;
  n_cpl_ready := cpl_ready;
  n_cpl_q := cpl_q;
  n_release_valid := false;
  undefine n_release_entry;
  n_skid := skid;
  n_notice_out := notice_out;
  n_records := records;
  n_rdata := rdata;
  n_enqueue := enqueue;
  n_send_queue := send_queue;
  n_queue_count := queue_count;
  n_send_head := send_head;
  n_send_beat := send_beat;
  n_has_row := has_row;
  n_beats := beats;
  n_beat_count := beat_count;
  n_follower := follower;

  -- Record SRAM port of release 1.2, in order of priority: the descriptor's second read, the snapshot
  -- write, the descriptor's first read with its header, the notice walk.
  room := SEND_QUEUE & beat_count < BEAT_REGISTERS;
  send_reread := room & send_beat > 0 & !has_row;
  send_start := room & send_head.valid & send_beat = 0;
  send_hold := room & send_beat > 0 & has_row;
  walk_reread := SEND_QUEUE & walking & !walk_row;

  ---------------------------------------------------------------- bucket pipeline
  snap_transfer := snap.valid & free_valid & !send_reread;
  send_read := send_reread | (send_start & !snap_transfer);
  port_taken := snap_transfer | send_reread | send_start | send_hold;
  pipe_moves := !snap.valid | snap_transfer;

  clear_seqreg(n_applied_reg);
  -- Release 1.2 hands the stripe to the back-end once its descriptor has left.
  if snap_transfer then
    clear_snapshot(n_snap);
    if !SEND_QUEUE then
      at_backend[free_entry] := true;
    end;
  end;

  produce5 := work[5].valid & !work[5].noop;
  row_read := pipe_moves & work[3].valid & work[3].read;
  write_due := ANY_CYCLE & result.pending & result_waited;
  event_enter := false;
  op_enter := false;
  dir_read := false;

  -- second cycle of a kept event
  if ANY_CYCLE then
    second := keep_more;
  else
    second := slot_odd;
  end;

  if pipe_moves then
    -- stage 5: insert or delete, and the snapshot of a full, evicted or aged bucket
    if work[5].valid then
      alias w5: work[5] do
        if w5.op != AGE then
          n_applied_reg.valid := true;
          n_applied_reg.seq := w5.seq;
        end;

        if w5.noop then
          if w5.op = INVAL then
            assert buckets[w5.key].count = 0 "invalidate misses the bucket of its key";
          end;
        else
          if w5.absorb then
            base5 := result.dir;
          else
            base5 := w5.dir;
          end;
          if w5.forward then
            source := result.row;
          else
            source := w5.row;
          end;
          if w5.fresh then
            count5 := 0;
          elsif w5.forward then
            count5 := result.row.count;
          else
            count5 := w5.count;
          end;

          if w5.issue then
            alias f: base5[w5.way] do
              assert f.valid & f.key = w5.snap_key & f.count = w5.snap_count
                "issued way does not hold the issued bucket";
            end;
            if w5.op = DIRTY then
              for w: Way do
                assert base5[w].valid "eviction while a way of the set is free";
              end;
            end;
            alias v: n_buckets[w5.snap_key] do
              assert v.count = w5.snap_count "issued count differs from the bucket";
              assert w5.read | w5.forward "issued row neither read nor forwarded";
              assert source.count >= v.count "issued row misses records";
              for s: Slot do
                if s < v.count then
                  assert source.pages[s] = v.pages[s] "issued row holds records of another bucket";
                end;
              end;
              n_snap.valid := true;
              n_snap.key := w5.snap_key;
              n_snap.count := v.count;
              n_snap.pages := v.pages;
              n_snap.seq := w5.snap_seq;
              undefine n_snap.entry;
              v.count := 0;
              undefine v.pages;
            end;
          end;

          if w5.op = AGE then
            insert_count := 0;
          else
            alias b: n_buckets[w5.key] do
              alias f: base5[w5.way] do
                if w5.fresh then
                  assert !f.valid | w5.issue "allocation takes a way in use";
                  assert b.count = 0 "second bucket for one key";
                else
                  assert (f.valid & f.key = w5.key) | (!f.valid & count5 = 0)
                    "record lands in a way of another key";
                  assert b.count = count5 "bucket count differs from its way";
                  if count5 > 0 then
                    assert w5.read | w5.forward "row neither read nor forwarded";
                    assert source.count >= count5 "bucket row misses records";
                    for s: Slot do
                      if s < count5 then
                        assert source.pages[s] = b.pages[s] "bucket row holds records of another bucket";
                      end;
                    end;
                  end;
                end;
              end;

              found := false;
              for s: Slot do
                if s < b.count & b.pages[s] = log[w5.seq].page then
                  found := true;
                  position := s;
                end;
              end;
              if w5.op = INVAL then
                if found then
                  for s: Slot do
                    if s >= position & s + 1 < b.count then
                      b.pages[s] := b.pages[s + 1];
                    end;
                  end;
                  b.count := b.count - 1;
                  undefine b.pages[b.count];
                end;
              elsif !found then
                b.pages[b.count] := log[w5.seq].page;
                b.count := b.count + 1;
              end;

              -- A full row leaves at once and the key restarts empty.
              if b.count = BUCKET_SIZE then
                assert !n_snap.valid "two snapshots in one cycle";
                n_snap.valid := true;
                n_snap.key := w5.key;
                n_snap.count := b.count;
                n_snap.pages := b.pages;
                n_snap.seq := w5.seq;
                undefine n_snap.entry;
                b.count := 0;
                undefine b.pages;
              end;
              insert_count := b.count;
              n_result.row.pages := b.pages;
            end;
          end;

          if insert_count > 0 then
            base5[w5.way].valid := true;
            base5[w5.way].key := w5.key;
            base5[w5.way].count := insert_count;
          else
            clear_way(base5[w5.way]);
            undefine n_result.row.pages;
          end;
          n_result.valid := true;
          n_result.pending := true;
          n_result.set := w5.set;
          n_result.way := w5.way;
          n_result.dir := base5;
          n_result.row.count := insert_count;
        end;
      end;
    end;

    -- stage 4: forwarding from the insert stage or the last result
    n_work[5] := work[4];
    if work[4].valid & !work[4].noop then
      if produce5 then
        n_work[5].forward := work[5].set = work[4].set & work[5].way = work[4].way;
        n_work[5].absorb := work[5].set = work[4].set;
      else
        n_work[5].forward := result.valid & result.set = work[4].set & result.way = work[4].way;
        n_work[5].absorb := result.valid & result.set = work[4].set;
      end;
    end;

    -- stage 3: row read
    n_work[4] := work[3];
    if row_read then
      n_work[4].row := rows[work[3].set][work[3].way];
    end;

    -- stage 2: way choice
    clear_work(choice);
    hold2 := false;
    hold2_early := false;
    if s2.valid then
      if s2.absorb then
        base2 := result.dir;
      elsif s2.written then
        base2 := dir_rdata;
      else
        for w: Way do
          clear_way(base2[w]);
        end;
      end;

      joined := false;
      bypass4 := false;
      bypass5 := false;
      for w: Way do
        held[w] := false;
      end;
      if s2.op != AGE then
        for i: WorkStage do
          if !joined & work[i].valid & !work[i].noop & work[i].key = s2.key then
            joined := true;
            choice.way := work[i].way;
          end;
        end;

        -- way bypass
        bypass4 := WAY_BYPASS & work[4].valid & !work[4].noop & work[4].set = s2.set & work[4].key != s2.key;
        bypass5 := WAY_BYPASS & work[5].valid & !work[5].noop & work[5].set = s2.set & work[5].key != s2.key;
        if bypass4 then
          held[work[4].way] := true;
        end;
        if bypass5 then
          held[work[5].way] := true;
        end;
      end;

      -- The flags are of no use in the second cycle of a kept event.
      hit_found := false;
      free_found := false;
      if s2.op != AGE & !joined & !s2.forward & !(WAY_BYPASS & second) then
        for w: Way do
          if !held[w] then
            if !base2[w].valid then
              if !free_found then
                free_found := true;
                free_way := w;
              end;
            elsif base2[w].key = s2.key & !hit_found then
              hit_found := true;
              hit_way := w;
            end;
          end;
        end;
      end;

      -- Stage 2 keeps an event that would evict beside a held way for two cycles.
      if WAY_BYPASS & s2.op != AGE & !s2.forward then
        hold2_early := second | bypass4 | bypass5;
        hold2 := second |
                 (!joined & s2.op = DIRTY & !hit_found & !free_found & (bypass4 | bypass5));
        if s2.kept & !second then
          assert !(bypass4 | bypass5) "kept event still finds a way held";
          assert result.valid & result.set = s2.set "kept event takes the result of another set";
        end;
      end;

      if !hold2 then
        choice.valid := true;
        choice.op := s2.op;
        choice.set := s2.set;
        choice.noop := false;
        choice.read := false;
        choice.fresh := false;
        choice.issue := false;
        choice.count := 0;
        choice.dir := base2;
        choice.kept := s2.kept;
        if s2.op != AGE then
          choice.key := s2.key;
          choice.seq := s2.seq;
        end;
        if joined then
          -- the way of the event ahead of the same key, taken above
        elsif s2.forward then
          -- Directly behind an invalidate of the same key that found no bucket
          choice.noop := true;
        else
          switch s2.op
            case DIRTY:
              if hit_found then
                choice.way := hit_way;
                choice.read := true;
                choice.count := base2[hit_way].count;
              elsif free_found then
                choice.way := free_way;
                choice.fresh := true;
              else
                assert base2[victim_pick].valid & s2.seq > 0 "eviction without a bucket to evict";
                choice.way := victim_pick;
                choice.read := true;
                choice.fresh := true;
                choice.issue := true;
                choice.snap_key := base2[victim_pick].key;
                choice.snap_count := base2[victim_pick].count;
                choice.snap_seq := s2.seq - 1;
              end;
            case INVAL:
              if hit_found then
                choice.way := hit_way;
                choice.read := true;
                choice.count := base2[hit_way].count;
              else
                choice.noop := true;
              end;
            case AGE:
              if s2.op_way < WAYS & base2[s2.op_way].valid then
                assert s2.snap_seq.valid "ageing a bucket with no event before it";
                choice.way := s2.op_way;
                choice.key := base2[s2.op_way].key;
                choice.read := true;
                choice.issue := true;
                choice.snap_key := base2[s2.op_way].key;
                choice.snap_count := base2[s2.op_way].count;
                choice.snap_seq := s2.snap_seq.seq;
              else
                choice.noop := true;
              end;
          endswitch;
        end;
      end;
    end;
    n_work[3] := choice;

    -- stage 1: admission
    if head.valid then
      ev_key := log[head.seq].key;
      ev_inval := log[head.seq].inval;
    end;
    op_set := set_of(key_pick);
    key_conflict := false;
    set_conflict := false;
    for i: WorkStage do
      if i < 5 & work[i].valid & !work[i].noop then
        if !WAY_BYPASS & head.valid & work[i].set = set_of(ev_key) & work[i].key != ev_key then
          key_conflict := true;
        end;
        if work[i].set = op_set then
          set_conflict := true;
        end;
      end;
    end;

    forward_ok := head.valid & s2.valid & s2.op != AGE & s2.key = ev_key &
                  (s2.op = DIRTY | (s2.op = INVAL & ev_inval)) & (FOLLOWER | !hold2_early);
    if ANY_CYCLE then
      read_ok := !s2.valid & !write_due & !key_conflict;
      op_ok := !s2.valid & !write_due & !set_conflict & !follower.valid;
    else
      read_ok := slot_odd & !s2.valid & !key_conflict;
      op_ok := slot_odd & !s2.valid & !set_conflict & !follower.valid;
    end;
    event_enter := head.valid & op_pick = 0 & (forward_ok | read_ok) & !follower.valid;
    op_enter := op_pick > 0 & op_ok;

    if op_enter then
      enter_set := op_set;
    elsif event_enter then
      enter_set := set_of(ev_key);
    end;

    -- A kept event reads the last result again and keeps its other fields. In release 1.2 an event of
    -- its key that enters behind it waits in the follower register, and follows it out of stage 2.
    if event_enter | op_enter | hold2 | follower.valid then
      n_s2.valid := true;
      n_s2.kept := hold2;
      if hold2 | follower.valid then
        n_s2.absorb := true;
      elsif produce5 then
        n_s2.absorb := work[5].set = enter_set;
      else
        n_s2.absorb := result.valid & result.set = enter_set;
      end;
      if !hold2 & !follower.valid then
        n_s2.written := set_valid[enter_set];
        n_s2.set := enter_set;
      end;
      if hold2 then
        if event_enter then
          n_follower := head;
          n_last_seq := head;
        end;
      elsif follower.valid then
        n_s2.op := log[follower.seq].inval ? INVAL : DIRTY;
        n_s2.seq := follower.seq;
        n_s2.forward := true;
        clear_seqreg(n_follower);
      elsif event_enter then
        n_s2.op := ev_inval ? INVAL : DIRTY;
        n_s2.key := ev_key;
        n_s2.seq := head.seq;
        n_s2.forward := forward_ok;
        undefine n_s2.snap_seq;
        undefine n_s2.op_way;
        n_last_seq := head;
      elsif op_enter then
        n_s2.op := AGE;
        undefine n_s2.key;
        undefine n_s2.seq;
        n_s2.forward := false;
        n_s2.snap_seq := last_seq;
        n_s2.op_way := op_pick - 1;
        ops_left := ops_left - 1;
      end;
    else
      clear_lookup(n_s2);
    end;

    dir_read := (event_enter & !forward_ok) | op_enter;
    if dir_read then
      n_dir_rdata := dir[enter_set];
    end;

    if ANY_CYCLE then
      n_keep_more := hold2 & !keep_more;
    else
      n_slot_odd := !slot_odd;
    end;
  end;

  -- Write-back of the pending result to the directory and the bucket store. It comes after admission,
  -- because release 1.2 writes only in a cycle without a read. A result that stage 5 loads in this cycle
  -- stays pending.
  if ANY_CYCLE then
    dir_write := result.pending & !dir_read & !row_read & pipe_moves;
    if write_due & pipe_moves then
      assert !dir_read "directory read while the pending result is due";
      assert !row_read "bucket store read while the pending result is due";
    end;
  else
    dir_write := result.pending & !slot_odd & pipe_moves;
  end;
  if dir_write then
    assert !dir_read "directory read and write in one cycle";
    assert !row_read "bucket store read and write in one cycle";
    n_dir[result.set] := result.dir;
    n_rows[result.set][result.way] := result.row;
    n_set_valid[result.set] := true;
    if !produce5 then
      n_result.pending := false;
    end;
  end;
  if pipe_moves & produce5 & result.pending & !dir_write then
    assert result.set = work[5].set & result.way = work[5].way
      "unwritten result overwritten by another bucket";
  end;
  if ANY_CYCLE & pipe_moves then
    n_result_waited := result.pending & !dir_write & !produce5;
  end;

  ---------------------------------------------------------------- intake
  if applied_reg.valid then
    n_outstanding := n_outstanding - 1;
  end;

  -- the queue's head loads when it is empty or its event enters stage 2
  if event_enter then
    clear_seqreg(n_head);
  end;
  if (!head.valid | event_enter) & intake_count > 0 & intake[0].broadcast then
    n_head.valid := true;
    n_head.seq := intake[0].seq;
    for i: IntakeSlot do
      if i + 1 < intake_count then
        n_intake[i] := intake[i + 1];
      end;
    end;
    n_intake_count := intake_count - 1;
    undefine n_intake[n_intake_count];
  end;

  -- accept, invalidate first, so that every event is broadcast within two cycles
  accepted := 0;
  unbroadcast := 0;
  for i: IntakeSlot do
    if i < n_intake_count & !n_intake[i].broadcast then
      unbroadcast := unbroadcast + 1;
    end;
  end;
  if offer_inval < PAGES & events_left > 0 & n_intake_count < INTAKE_DEPTH & unbroadcast < 2 &
     outstanding + accepted < OUTSTANDING_LIMIT then
    log[logged].inval := true;
    log[logged].key := key_pick;
    log[logged].page := offer_inval;
    log[logged].age := 0;
    n_intake[n_intake_count].seq := logged;
    n_intake[n_intake_count].broadcast := false;
    n_intake_count := n_intake_count + 1;
    logged := logged + 1;
    events_left := events_left - 1;
    accepted := accepted + 1;
    unbroadcast := unbroadcast + 1;
  end;
  if offer_dirty < PAGES & events_left > 0 & n_intake_count < INTAKE_DEPTH & unbroadcast < 2 &
     outstanding + accepted < OUTSTANDING_LIMIT then
    log[logged].inval := false;
    log[logged].key := key_pick;
    log[logged].page := offer_dirty;
    log[logged].age := 0;
    n_intake[n_intake_count].seq := logged;
    n_intake[n_intake_count].broadcast := false;
    n_intake_count := n_intake_count + 1;
    logged := logged + 1;
    events_left := events_left - 1;
    accepted := accepted + 1;
  end;

  -- broadcast the oldest event that has not been broadcast
  clear_seqreg(n_match_reg);
  found := false;
  for i: IntakeSlot do
    if !found & i < n_intake_count & !n_intake[i].broadcast then
      found := true;
      n_intake[i].broadcast := true;
      n_match_reg.valid := true;
      n_match_reg.seq := n_intake[i].seq;
    end;
  end;
  n_outstanding := n_outstanding + accepted;

  ---------------------------------------------------------------- in-flight: broadcast, shadow, snapshot
  n_broadcast_reg := match_reg;

  -- live match
  if broadcast_reg.valid then
    for e: Entry do
      if entries[e].live & entries[e].key = log[broadcast_reg.seq].key then
        for s: Slot do
          if s < entries[e].count & entries[e].pages[s] = log[broadcast_reg.seq].page then
            n_entries[e].state[s] := action_of(log[broadcast_reg.seq].inval);
          end;
        end;
      end;
    end;
  end;

  -- Snapshot load one cycle after its transfer: the entry matches from the next cycle on, and the state
  -- of the older events follows one cycle later, where a live hit of that cycle wins.
  if older.valid then
    alias ne: n_entries[older.entry] do
      for s: Slot do
        if s < ne.count & !event_hits(broadcast_reg, ne.key, ne.pages[s]) then
          ne.state[s] := older.state[s];
        end;
      end;
    end;
  end;

  n_older.valid := false;
  undefine n_older.entry;
  undefine n_older.state;
  if snap_q.valid then
    alias ne: n_entries[snap_q.entry] do
      assert ne.busy & !ne.live "snapshot loads an entry it does not own";
      ne.live := true;
      ne.key := snap_q.key;
      ne.count := snap_q.count;
      ne.snap_seq := snap_q.seq;
      ne.notices_sent := 0;
      n_older.valid := true;
      n_older.entry := snap_q.entry;
      for s: Slot do
        if s < snap_q.count then
          ne.pages[s] := snap_q.pages[s];
          n_older.state[s] := snapshot_state(s);
        end;
      end;
    end;
  end;

  clear_snapshot(n_snap_q);
  clear_entryreg(n_enqueue);
  if snap_transfer then
    n_snap_q := snap;
    n_snap_q.entry := free_entry;
    n_entries[free_entry].busy := true;

    -- The records go to the SRAMs in the transfer cycle, and the tag joins the send queue a cycle later.
    if SEND_QUEUE then
      n_records[free_entry] := snap.pages;
      n_entries[free_entry].unsent := true;
      n_enqueue.valid := true;
      n_enqueue.entry := free_entry;
      assert order_count < ENTRIES "more stripes than entries";
      send_order[order_count] := free_entry;
      order_count := order_count + 1;
    end;
  end;

  -- Shadow of recent broadcasts, retired in order by the applied sequence number. A snapshot that
  -- transfers in the cycle in which the event behind it is applied still finds that event here.
  if applied_reg.valid then
    assert shadow_count > 0 & shadow[0] = applied_reg.seq "applied event is not the oldest in the shadow";
    for i: ShadowSlot do
      if i + 1 < shadow_count then
        n_shadow[i] := shadow[i + 1];
      end;
    end;
    n_shadow_count := shadow_count - 1;
    undefine n_shadow[n_shadow_count];
  end;
  if broadcast_reg.valid then
    assert n_shadow_count < OUTSTANDING_LIMIT "shadow overflow";
    n_shadow[n_shadow_count] := broadcast_reg.seq;
    n_shadow_count := n_shadow_count + 1;
  end;

  ---------------------------------------------------------------- in-flight: completion and notices
  -- completion port
  if cpl_port.valid & cpl_ready then
    n_cpl_q := cpl_port;
    n_cpl_ready := false;
    clear_completion(cpl_port);
  end;

  -- Tag check, which waits while a snapshot writes the SRAMs. In release 1.2 it also waits while the
  -- stripe issue holds the SRAM port, and a stripe whose descriptor is still being read is not in flight.
  if SEND_QUEUE then
    sram_busy := port_taken;
  else
    sram_busy := snap_q.valid;
  end;
  walk_row_now := walk_row;
  read_start := false;
  if cpl_q.valid & !sram_busy then
    clear_completion(n_cpl_q);
    if entries[cpl_q.entry].busy & entries[cpl_q.entry].generation = cpl_q.generation &
       !entries[cpl_q.entry].unsent then
      assert !cpl_q.stale "a completion from no stripe in flight was taken";
      assert !walking "completion taken while notices are still being sent";
      read_start := true;
      walking := true;
      walk_entry := cpl_q.entry;
      walk_failed := cpl_q.failed;
      walk_read_done := false;
      walk_rec := 0;
      walk_key := entries[cpl_q.entry].key;
    else
      n_cpl_ready := true;
    end;
  end;

  -- The walk reads its row again after the stripe issue has taken the read data.
  row_taken := read_start | (walk_reread & !port_taken);

  -- next notice from the walker, with this cycle's broadcast applied
  clear_notice(up);
  up_ready := !skid.valid;
  if walking & walk_read_done & walk_rec < entries[walk_entry].count then
    up.valid := true;
    up.entry := walk_entry;
    up.rec := walk_rec;
    up.key := walk_key;
    if SEND_QUEUE then
      assert rdata.row = walk_entry "notice taken from the row of another entry";
      up.page := rdata.pages[walk_rec];
    else
      up.page := entries[walk_entry].pages[walk_rec];
    end;
    up.last := walk_rec + 1 = entries[walk_entry].count;
    up.failed := walk_failed;
    up.action := to_action(entries[walk_entry].state[walk_rec], walk_failed);
    refresh(up);
  end;

  -- notice port with a skid register, both refreshed by the broadcast while they wait
  if notice_out.valid & notice_ready then
    alias n: notice_out do
      alias ent: n_entries[n.entry] do
        assert notice_allowed(n) "notice does not reflect an event accepted seven or more cycles before";
        assert n.rec = ent.notices_sent "notice out of record order";
        assert n.page = ent.pages[n.rec] "notice carries a record of another stripe";
        ent.notices_sent := ent.notices_sent + 1;
        assert n.last = (ent.notices_sent = ent.count) "last flag misplaced";
      end;
      if n.last then
        n_release_valid := true;
        n_release_entry := n.entry;
      end;
    end;
  end;

  if !notice_out.valid | notice_ready then
    if skid.valid then
      n_notice_out := skid;
      refresh(n_notice_out);
      clear_notice(n_skid);
    elsif up.valid then
      n_notice_out := up;
    else
      clear_notice(n_notice_out);
    end;
  else
    refresh(n_notice_out);
    if up.valid & up_ready then
      n_skid := up;
    else
      refresh(n_skid);
    end;
  end;

  if walking & walk_read_done & up.valid & up_ready then
    if up.last then
      clear_walk();
    else
      walk_rec := walk_rec + 1;
    end;
  end;

  -- Read data reach the walk two cycles after its read, unless the stripe issue reads in between.
  if walking then
    if SEND_QUEUE then
      walk_read_done := walk_row_now & !send_read & !read_start;
      if row_taken then
        walk_row := true;
      elsif send_read then
        walk_row := false;
      end;
    else
      walk_read_done := true;
    end;
  end;

  ---------------------------------------------------------------- stripe issue of release 1.2
  if SEND_QUEUE then
    -- descriptor beat at the pins
    if beat_count > 0 & desc_ready then
      alias b: beats[0] do
        assert entries[b.entry].busy & entries[b.entry].live "descriptor of a free entry";
        if b.index = 0 then
          assert pins_next = 0 "header inside a descriptor";
          assert order_count > 0 & send_order[0] = b.entry "descriptor out of snapshot order";
          for i: Entry do
            if i + 1 < order_count then
              send_order[i] := send_order[i + 1];
            end;
          end;
          order_count := order_count - 1;
          undefine send_order[order_count];
          pins_entry := b.entry;
        else
          assert b.entry = pins_entry & b.index = pins_next "beat of another descriptor";
        end;
        if b.index = RECORD_BEATS then
          at_backend[b.entry] := true;
          pins_next := 0;
          undefine pins_entry;
        else
          pins_next := b.index + 1;
        end;
      end;
      for i: BeatRegister do
        if i + 1 < beat_count then
          n_beats[i] := beats[i + 1];
        end;
      end;
      n_beat_count := beat_count - 1;
      undefine n_beats[n_beat_count];
    end;

    -- beat register load, the header with the first read and the records from the read data
    header_fill := send_start & send_read;
    record_fill := send_hold;
    if header_fill | record_fill then
      alias nb: n_beats[n_beat_count] do
        nb.entry := send_head.entry;
        nb.index := send_beat;
      end;
      n_beat_count := n_beat_count + 1;
      if record_fill then
        assert rdata.row = send_head.entry "descriptor loads the row of another entry";
        if send_beat <= BUCKET_SIZE then
          if send_beat <= entries[send_head.entry].count then
            assert rdata.pages[send_beat - 1] = entries[send_head.entry].pages[send_beat - 1]
              "descriptor carries a record of another stripe";
          end;
        end;
      end;
      if send_beat = RECORD_BEATS then
        n_send_beat := 0;
      else
        n_send_beat := send_beat + 1;
      end;
    end;

    send_done := record_fill & send_beat = RECORD_BEATS;
    if send_done then
      assert n_entries[send_head.entry].unsent "descriptor read out twice";
      n_entries[send_head.entry].unsent := false;
    end;

    -- send queue and its head
    head_load := !send_head.valid | send_done;
    if head_load then
      if queue_count > 0 then
        n_send_head.valid := true;
        n_send_head.entry := send_queue[0];
        for i: Entry do
          if i + 1 < queue_count then
            n_send_queue[i] := send_queue[i + 1];
          end;
        end;
        n_queue_count := queue_count - 1;
        undefine n_send_queue[n_queue_count];
      elsif enqueue.valid then
        n_send_head := enqueue;
      else
        clear_entryreg(n_send_head);
      end;
    end;
    if enqueue.valid & !(head_load & queue_count = 0) then
      assert queue_count < ENTRIES "send queue overflow";
      n_send_queue[n_queue_count] := enqueue.entry;
      n_queue_count := n_queue_count + 1;
    end;

    -- record SRAM read, whose data hold until the next read
    accesses := 0;
    if snap_transfer then
      accesses := accesses + 1;
    end;
    if send_read then
      accesses := accesses + 1;
    end;
    if row_taken then
      accesses := accesses + 1;
    end;
    assert accesses <= 1 "two accesses to the record SRAMs in one cycle";
    if send_read then
      n_rdata.pages := records[send_head.entry];
      n_rdata.row := send_head.entry;
      n_has_row := true;
    elsif row_taken then
      n_rdata.pages := records[walk_entry];
      n_rdata.row := walk_entry;
    end;
    if !send_read & (row_taken | send_done) then
      n_has_row := false;
    end;
    if !n_has_row & !walk_row then
      undefine n_rdata;
    end;
  end;

  -- entry release after its last notice, with a new generation
  if release_valid then
    alias ne: n_entries[release_entry] do
      assert ne.live & ne.notices_sent = ne.count "entry released before its last notice";
      if SEND_QUEUE then
        assert !ne.unsent & !queued(release_entry) "entry released while its stripe waits to be sent";
        undefine n_records[release_entry];
      end;
      clear_entry(ne);
      ne.generation := (ne.generation + 1) % GENERATIONS;
    end;
    n_cpl_ready := true;
  end;

  -- free entry choice, lowest first
  free_valid := false;
  undefine free_entry;
  for e: Entry do
    if !free_valid & !n_entries[e].busy then
      free_valid := true;
      free_entry := e;
    end;
  end;

  if !n_cpl_ready & !n_cpl_q.valid & !walking & !n_notice_out.valid & !n_skid.valid & !n_release_valid & !release_valid then
    n_cpl_ready := true;
  end;

  -- ages of logged events, in cycles since acceptance
  for s: Seq do
    if s < logged & log[s].age < REFLECT_AGE then
      log[s].age := log[s].age + 1;
    end;
  end;

  intake := n_intake;
  intake_count := n_intake_count;
  match_reg := n_match_reg;
  outstanding := n_outstanding;
  slot_odd := n_slot_odd;
  keep_more := n_keep_more;
  result_waited := n_result_waited;
  head := n_head;
  s2 := n_s2;
  work := n_work;
  last_seq := n_last_seq;
  dir := n_dir;
  set_valid := n_set_valid;
  dir_rdata := n_dir_rdata;
  rows := n_rows;
  result := n_result;
  buckets := n_buckets;
  applied_reg := n_applied_reg;
  snap := n_snap;
  broadcast_reg := n_broadcast_reg;
  shadow := n_shadow;
  shadow_count := n_shadow_count;
  snap_q := n_snap_q;
  older := n_older;
  entries := n_entries;
  cpl_ready := n_cpl_ready;
  cpl_q := n_cpl_q;
  release_valid := n_release_valid;
  if n_release_valid then
    release_entry := n_release_entry;
  else
    undefine release_entry;
  end;
  skid := n_skid;
  notice_out := n_notice_out;
  records := n_records;
  rdata := n_rdata;
  enqueue := n_enqueue;
  send_queue := n_send_queue;
  queue_count := n_queue_count;
  send_head := n_send_head;
  send_beat := n_send_beat;
  has_row := n_has_row;
  beats := n_beats;
  beat_count := n_beat_count;
  follower := n_follower;
endrule;
endruleset;

-- The back-end offers a completion for the next cycle: 1 + e passes entry e, 1 + ENTRIES + e fails it,
-- and 1 + 2 * ENTRIES repeats the last completion.
ruleset cpl_pick: 1..2 * ENTRIES + 1 do
rule "back-end completion"
  !cpl_port.valid &
  (cpl_pick > 2 * ENTRIES | at_backend[(cpl_pick - 1) % ENTRIES]) &
  (cpl_pick != 2 * ENTRIES + 1 | (last_completed_valid & repeats_left > 0))
==>
begin
  cpl_port.valid := true;
  if cpl_pick = 2 * ENTRIES + 1 then
    cpl_port.entry := last_completed.entry;
    cpl_port.generation := last_completed.generation;
    cpl_port.failed := false;
    cpl_port.stale := true;
    repeats_left := repeats_left - 1;
  else
    cpl_port.entry := (cpl_pick - 1) % ENTRIES;
    cpl_port.generation := entries[cpl_port.entry].generation;
    cpl_port.failed := cpl_pick > ENTRIES;
    cpl_port.stale := false;
    at_backend[cpl_port.entry] := false;
    last_completed_valid := true;
    last_completed := cpl_port;
  end;
endrule;
endruleset;

-- Properties

invariant "free entry is free"
  free_valid -> !entries[free_entry].busy;

invariant "one stripe per entry at the back-end"
  forall e: Entry do
    at_backend[e] -> entries[e].busy
  end;

invariant "directory matches the buckets"
  (forall s: SetIndex do forall w: Way do way_matches(s, w) end end) &
  (forall k: Key do ways_of(k) = (buckets[k].count > 0 ? 1 : 0) end);

invariant "a way is owned by one key"
  one_owner();

invariant "follower waits behind a kept event of its key"
  follower.valid -> (FOLLOWER & s2.valid & s2.kept & s2.op = DIRTY & log[follower.seq].key = s2.key);

invariant "stripes waiting to be sent hold their entries"
  forall e: Entry do
    (queued(e) | entries[e].unsent) -> entries[e].busy
  end;

-- Coverage, at the sizes where each case can happen. The keys are spread over the sets in turn.

function way_held(): boolean;
begin
  for i: WorkStage do
    if i > 3 & s2.valid & s2.op != AGE & work[i].valid & !work[i].noop & work[i].set = s2.set &
       work[i].key != s2.key then
      return true;
    end;
  end;
  return false;
end;

cover "lookup beside another key of its set"
  !WAY_BYPASS | KEYS <= SETS | way_held();

cover "event kept for a slot"
  !WAY_BYPASS | (KEYS + SETS - 1) / SETS <= WAYS | (s2.valid & s2.kept);

cover "kept event evicts"
  !WAY_BYPASS | (KEYS + SETS - 1) / SETS <= WAYS | EVENT_BUDGET <= WAYS |
  (work[5].valid & work[5].kept & work[5].issue);

cover "kept event takes a freed way"
  !WAY_BYPASS | KEYS <= SETS | EVENT_BUDGET + OP_BUDGET < WAYS + 2 |
  (work[5].valid & work[5].kept & work[5].fresh & !work[5].issue);

cover "eviction"
  (KEYS + SETS - 1) / SETS <= WAYS | EVENT_BUDGET <= WAYS |
  (work[5].valid & work[5].op = DIRTY & work[5].issue);

cover "ageing issues a bucket"
  OP_BUDGET = 0 | (work[5].valid & work[5].op = AGE & !work[5].noop);

function stripes_waiting(): 0..ENTRIES + 2;
var n: 0..ENTRIES + 2;
begin
  n := queue_count;
  if enqueue.valid then
    n := n + 1;
  end;
  if send_head.valid then
    n := n + 1;
  end;
  return n;
end;

-- Two stripes need two full rows, or two evictions in a set with more keys than ways.
function two_stripes(): boolean;
begin
  return ENTRIES >= 2 &
         (EVENT_BUDGET >= 2 * BUCKET_SIZE | ((KEYS + SETS - 1) / SETS > WAYS & EVENT_BUDGET >= WAYS + 2));
end;

cover "two stripes wait to be sent"
  !SEND_QUEUE | !two_stripes() | stripes_waiting() >= 2;

cover "descriptor reads its row again"
  !SEND_QUEUE | !two_stripes() | (send_beat > 0 & !has_row);

cover "notice walk reads its row again"
  !SEND_QUEUE | !two_stripes() | (walking & !walk_row);

cover "follower waits"
  !FOLLOWER | (KEYS + SETS - 1) / SETS <= WAYS | EVENT_BUDGET < WAYS + 2 | follower.valid;

-- A result held by a read entry finds stage 2 full in its due cycle, so an entry waits for the due write
-- only after a row read held it, and that takes a second set or way.
cover "pending result waits for a read"
  !ANY_CYCLE | EVENT_BUDGET < 2 | (result.pending & result_waited);

cover "entry waits for the due result"
  !ANY_CYCLE | KEYS < 2 | (SETS = 1 & WAYS = 1) | EVENT_BUDGET < 4 |
  (result.pending & result_waited & !s2.valid & head.valid);

liveness "everything drains"
  intake_count = 0 & !head.valid & !s2.valid & !snap.valid & !snap_q.valid & !cpl_port.valid & !walking &
  !notice_out.valid & !enqueue.valid & queue_count = 0 & !send_head.valid & beat_count = 0 &
  (forall e: Entry do !entries[e].busy end) &
  (forall i: WorkStage do !work[i].valid end);
