-- Event pipeline of the flush coalescer and its in-flight store, one rule firing per core cycle

const
  KEYS: 1;
  PAGES: 2;
  ENTRIES: 2;
  BUCKET_SIZE: 2;
  GENERATIONS: 4;
  EVENT_BUDGET: 4;
  OUTSTANDING_LIMIT: 3;   -- events between acceptance and insertion, scaled down from 16
  INTAKE_DEPTH: 2;
  REFLECT_AGE: 7;         -- a notice must reflect every event at least this many cycles old
  RESET_BUDGET: 1;
  REPEAT_BUDGET: 1;

type
  Key: 0..KEYS-1;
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
  Stage: 1..5;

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

  IntakeEvent: record
    seq: Seq;
    broadcast: boolean;
  end;

  Bucket: record
    count: Fill;
    pages: array [Slot] of Page;
    youngest: Seq;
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

  -- bucket pipeline, stage 5 inserts
  stage: array [Stage] of SeqReg;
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
end;

procedure reset_all();
begin
  for i: IntakeSlot do
    undefine intake[i];
  end;
  intake_count := 0;
  clear_seqreg(match_reg);
  outstanding := 0;
  for s: Stage do
    clear_seqreg(stage[s]);
  end;
  for k: Key do
    buckets[k].count := 0;
    undefine buckets[k].pages;
    undefine buckets[k].youngest;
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

  -- The event log restarts with the sequence numbers.
  for s: Seq do
    undefine log[s];
  end;
  logged := 0;
end;

startstate
begin
  reset_all();
  events_left := EVENT_BUDGET;
  resets_left := RESET_BUDGET;
  repeats_left := REPEAT_BUDGET;
  for e: Entry do
    at_backend[e] := false;
  end;
  last_completed_valid := false;
  clear_completion(last_completed);
  clear_completion(cpl_port);
end;

-- One core cycle. Every firing reads the registers of cycle t and writes those of cycle t+1, and the
-- pipeline registers hold only sequence numbers, whose content and age the event log keeps.
-- offer_inval and offer_dirty pick a page, or PAGES for no event.
-- cpl_pick is 0 for nothing, 1 + e for a pass of entry e, 1 + ENTRIES + e for a failure of entry e,
-- and 1 + 2 * ENTRIES for a repeat of the last completion.
ruleset offer_inval: 0..PAGES; offer_dirty: 0..PAGES; key_pick: Key; notice_ready: boolean;
        cpl_pick: 0..2 * ENTRIES + 1; age_request: boolean; reset_request: boolean do
rule "cycle"
  (!reset_request | resets_left > 0) &
  (cpl_pick = 0 | !cpl_port.valid) &
  (cpl_pick = 0 | cpl_pick > 2 * ENTRIES | at_backend[(cpl_pick - 1) % ENTRIES]) &
  (cpl_pick != 2 * ENTRIES + 1 | (last_completed_valid & repeats_left > 0)) &
  (!age_request | buckets[key_pick].count > 0)
==>
  -- next-state copies
  var n_intake: array [IntakeSlot] of IntakeEvent;
  var n_intake_count: IntakeFill;
  var n_match_reg: SeqReg;
  var n_outstanding: 0..OUTSTANDING_LIMIT;
  var n_stage: array [Stage] of SeqReg;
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
  var up: Notice;
  var up_ready: boolean;
  var pipe_moves: boolean;
  var snap_transfer: boolean;
  var sram_busy: boolean;
  var accepted: 0..2;
  var unbroadcast: 0..INTAKE_DEPTH + 2;
  var found: boolean;
  var position: Slot;
  var hit: boolean;
  var ev_seq: Seq;
begin
  if reset_request then
    -- A core reset. The back-end has finished or cancelled its stripes, but a completion that it was
    -- already offering stays on the port until it is taken.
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
  else

  n_intake := intake;
  n_intake_count := intake_count;
  n_match_reg := match_reg;
  n_outstanding := outstanding;
  n_stage := stage;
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

  ---------------------------------------------------------------- bucket pipeline
  snap_transfer := snap.valid & free_valid;
  pipe_moves := !snap.valid | snap_transfer;

  clear_seqreg(n_applied_reg);
  if snap_transfer then
    clear_snapshot(n_snap);
    at_backend[free_entry] := true;
  end;

  -- insert stage
  if pipe_moves & stage[5].valid then
    ev_seq := stage[5].seq;
    alias b: n_buckets[log[ev_seq].key] do
      found := false;
      for s: Slot do
        if s < b.count & b.pages[s] = log[ev_seq].page then
          found := true;
          position := s;
        end;
      end;
      if log[ev_seq].inval then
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
        b.pages[b.count] := log[ev_seq].page;
        b.count := b.count + 1;
      end;
      b.youngest := ev_seq;
      if b.count = 0 then
        undefine b.youngest;
      end;

      -- A full row leaves at once and the key restarts empty.
      if b.count = BUCKET_SIZE then
        n_snap.valid := true;
        n_snap.key := log[ev_seq].key;
        n_snap.count := b.count;
        n_snap.pages := b.pages;
        n_snap.seq := ev_seq;
        undefine n_snap.entry;
        b.count := 0;
        undefine b.pages;
        undefine b.youngest;
      end;
    end;
    n_applied_reg.valid := true;
    n_applied_reg.seq := ev_seq;
  elsif pipe_moves & age_request & !n_snap.valid then
    -- An aged bucket takes the insert slot of a cycle without an event.
    alias b: n_buckets[key_pick] do
      n_snap.valid := true;
      n_snap.key := key_pick;
      n_snap.count := b.count;
      for s: Slot do
        if s < b.count then
          n_snap.pages[s] := b.pages[s];
        end;
      end;
      n_snap.seq := b.youngest;
      undefine n_snap.entry;
      b.count := 0;
      undefine b.pages;
      undefine b.youngest;
    end;
  end;

  if pipe_moves then
    n_stage[5] := stage[4];
    n_stage[4] := stage[3];
    n_stage[3] := stage[2];
    n_stage[2] := stage[1];
    clear_seqreg(n_stage[1]);
  end;

  ---------------------------------------------------------------- intake
  if applied_reg.valid then
    n_outstanding := n_outstanding - 1;
  end;

  -- dispatch the oldest broadcast event into stage 1
  if pipe_moves & intake_count > 0 & intake[0].broadcast then
    n_stage[1].valid := true;
    n_stage[1].seq := intake[0].seq;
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
  if snap_transfer then
    n_snap_q := snap;
    n_snap_q.entry := free_entry;
    n_entries[free_entry].busy := true;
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

  -- tag check, which waits while a snapshot writes the SRAMs
  sram_busy := snap_q.valid;
  if cpl_q.valid & !sram_busy then
    clear_completion(n_cpl_q);
    if entries[cpl_q.entry].busy & entries[cpl_q.entry].generation = cpl_q.generation then
      assert !cpl_q.stale "a completion from no stripe in flight was taken";
      assert !walking "completion taken while notices are still being sent";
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

  -- next notice from the walker, with this cycle's broadcast applied
  clear_notice(up);
  up_ready := !skid.valid;
  if walking & walk_read_done & walk_rec < entries[walk_entry].count then
    up.valid := true;
    up.entry := walk_entry;
    up.rec := walk_rec;
    up.key := walk_key;
    up.page := entries[walk_entry].pages[walk_rec];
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

  if walking then
    if !walk_read_done then
      walk_read_done := true;
    elsif up.valid & up_ready then
      if up.last then
        clear_walk();
      else
        walk_rec := walk_rec + 1;
      end;
    end;
  end;

  -- entry release after its last notice, with a new generation
  if release_valid then
    alias ne: n_entries[release_entry] do
      assert ne.live & ne.notices_sent = ne.count "entry released before its last notice";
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

  ---------------------------------------------------------------- back-end
  if cpl_pick > 0 then
    cpl_port.valid := true;
    if cpl_pick = 2 * ENTRIES + 1 then
      cpl_port.entry := last_completed.entry;
      cpl_port.generation := last_completed.generation;
      cpl_port.failed := false;
      cpl_port.stale := true;
      repeats_left := repeats_left - 1;
    else
      cpl_port.entry := (cpl_pick - 1) % ENTRIES;
      cpl_port.generation := n_entries[cpl_port.entry].generation;
      cpl_port.failed := cpl_pick > ENTRIES;
      cpl_port.stale := false;
      at_backend[cpl_port.entry] := false;
      last_completed_valid := true;
      last_completed := cpl_port;
    end;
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
  stage := n_stage;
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

liveness "everything drains"
  intake_count = 0 & !snap.valid & !snap_q.valid & !cpl_port.valid & !walking & !notice_out.valid &
  (forall e: Entry do !entries[e].busy end) &
  (forall s: Stage do !stage[s].valid end);
