-- Flush and clean protocol as messages between the DRAM cache, the flush coalescer and the flash back-end

const
  PAGES: 2;
  FRAMES: 2;
  ENTRIES: 2;
  BUCKET_SIZE: 2;
  GENERATIONS: 4;
  QUEUE_DEPTH: 2;
  WRITE_BUDGET: 4;
  INVALIDATE_BUDGET: 2;
  FAIL_BUDGET: 1;
  REPEAT_BUDGET: 1;
  MAX_VERSION: 4;

type
  Page: 0..PAGES-1;
  Frame: 0..FRAMES-1;
  Entry: 0..ENTRIES-1;
  Generation: 0..GENERATIONS-1;
  Version: 0..MAX_VERSION;
  Slot: 0..BUCKET_SIZE-1;
  Fill: 0..BUCKET_SIZE;
  QueueFill: 0..QUEUE_DEPTH;
  QueueSlot: 0..QUEUE_DEPTH-1;

  RecordState: enum { NONE, STAYS_DIRTY, DROPPED };
  Action: enum { CLEAN, STAYS_DIRTY_ACTION, DROPPED_ACTION, REQUEUE };
  EntryPhase: enum { FREE, SENT, NOTIFYING };

  Rec: record
    page: Page;
    frame: Frame;
  end;

  Event: record
    inval: boolean;
    page: Page;
    frame: Frame;
  end;

  Tag: record
    entry: Entry;
    generation: Generation;
  end;

  Completion: record
    tag: Tag;
    failed: boolean;
  end;

  InflightEntry: record
    phase: EntryPhase;
    generation: Generation;
    count: Fill;
    recs: array [Slot] of Rec;
    state: array [Slot] of RecordState;
  end;

  Stripe: record
    used: boolean;
    tag: Tag;
    count: Fill;
    recs: array [Slot] of Rec;
  end;

var
  -- cache
  present: array [Page] of boolean;
  frame_of: array [Page] of Frame;
  version: array [Page] of Version;
  dirty: array [Page] of boolean;
  requeue_pending: array [Page] of boolean;
  writes_left: 0..WRITE_BUDGET;
  invalidates_left: 0..INVALIDATE_BUDGET;

  -- event stream, in order of acceptance
  events: array [QueueSlot] of Event;
  event_count: QueueFill;

  -- flush coalescer
  bucket: array [Slot] of Rec;
  bucket_count: Fill;
  inflight: array [Entry] of InflightEntry;
  notifying: boolean;
  notify_entry: Entry;
  notify_next: Slot;
  notify_failed: boolean;
  completions_dropped: 0..3;

  -- back-end and flash
  stripes: array [Entry] of Stripe;
  issued_after: array [Entry] of array [Entry] of boolean;
  completions: array [QueueSlot] of Completion;
  completion_count: QueueFill;
  repeat_held: boolean;
  repeat: Completion;
  repeat_later_descriptors: 0..GENERATIONS - 1;
  fails_left: 0..FAIL_BUDGET;
  repeats_left: 0..REPEAT_BUDGET;
  flash: array [Page] of Version;
  flash_garbage: array [Page] of boolean;

-- Helpers

function frame_free(f: Frame): boolean;
begin
  for p: Page do
    if present[p] & frame_of[p] = f then
      return false;
    end;
  end;
  return true;
end;

function event_waiting(p: Page): boolean;
begin
  for i: QueueSlot do
    if i < event_count & !events[i].inval & events[i].page = p then
      return true;
    end;
  end;
  return false;
end;

procedure send_event(inval: boolean; p: Page; f: Frame);
begin
  assert event_count < QUEUE_DEPTH "event queue overflow";
  events[event_count].inval := inval;
  events[event_count].page := p;
  events[event_count].frame := f;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: QueueSlot do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure pop_completion();
begin
  for i: QueueSlot do
    if i + 1 < completion_count then
      completions[i] := completions[i + 1];
    end;
  end;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
end;

function shares_page(a: Entry; b: Entry): boolean;
begin
  for s: Slot do
    for t: Slot do
      if s < stripes[a].count & t < stripes[b].count & stripes[a].recs[s].page = stripes[b].recs[t].page then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The back-end programs two stripes that hold the same page in descriptor order.
function older_stripe_waits(e: Entry): boolean;
begin
  for x: Entry do
    if issued_after[e][x] & stripes[x].used & shares_page(e, x) then
      return true;
    end;
  end;
  return false;
end;

function free_entry_exists(): boolean;
begin
  for e: Entry do
    if inflight[e].phase = FREE then
      return true;
    end;
  end;
  return false;
end;

-- Stripe issue takes the lowest free entry, as the RTL does.
procedure issue_bucket();
var e: Entry;
var found: boolean;
begin
  found := false;
  for i: Entry do
    if !found & inflight[i].phase = FREE then
      e := i;
      found := true;
    end;
  end;
  assert found "issue without a free entry";
  assert !stripes[e].used "back-end already holds a stripe of this entry";

  inflight[e].phase := SENT;
  inflight[e].count := bucket_count;
  for s: Slot do
    if s < bucket_count then
      inflight[e].recs[s] := bucket[s];
      inflight[e].state[s] := NONE;
    end;
  end;

  -- The back-end repeats a completion only before it has taken GENERATIONS - 1 later descriptors for the
  -- same entry, because a repeat still on the stream at the wrap of the generation names the new stripe.
  if repeat_held & repeat.tag.entry = e then
    repeat_later_descriptors := repeat_later_descriptors + 1;
    if repeat_later_descriptors = GENERATIONS - 1 then
      repeat_held := false;
      undefine repeat;
      repeat_later_descriptors := 0;
      repeats_left := repeats_left - 1;
    end;
  end;

  for x: Entry do
    issued_after[e][x] := x != e & stripes[x].used;
  end;
  stripes[e].used := true;
  stripes[e].tag.entry := e;
  stripes[e].tag.generation := inflight[e].generation;
  stripes[e].count := bucket_count;
  for s: Slot do
    if s < bucket_count then
      stripes[e].recs[s] := bucket[s];
    end;
  end;

  for s: Slot do
    undefine bucket[s];
  end;
  bucket_count := 0;
end;

-- Youngest event decides. Records whose notice has transferred no longer match.
procedure match_inflight(ev: Event);
begin
  for e: Entry do
    if inflight[e].phase != FREE then
      for s: Slot do
        if s < inflight[e].count & inflight[e].recs[s].page = ev.page then
          if !(notifying & notify_entry = e & s < notify_next) then
            inflight[e].state[s] := ev.inval ? DROPPED : STAYS_DIRTY;
          end;
        end;
      end;
    end;
  end;
end;

procedure apply_to_bucket(ev: Event);
var position: Fill;
var found: boolean;
begin
  found := false;
  for s: Slot do
    if s < bucket_count & bucket[s].page = ev.page then
      found := true;
      position := s;
    end;
  end;

  if ev.inval then
    if found then
      for s: Slot do
        if s >= position & s + 1 < bucket_count then
          bucket[s] := bucket[s + 1];
        end;
      end;
      bucket_count := bucket_count - 1;
      undefine bucket[bucket_count];
    end;
  else
    if found then
      bucket[position].frame := ev.frame;
    else
      bucket[bucket_count].page := ev.page;
      bucket[bucket_count].frame := ev.frame;
      bucket_count := bucket_count + 1;
    end;
  end;
end;

procedure free_inflight(e: Entry);
begin
  inflight[e].phase := FREE;
  inflight[e].generation := (inflight[e].generation + 1) % GENERATIONS;
  inflight[e].count := 0;
  for s: Slot do
    undefine inflight[e].recs[s];
    undefine inflight[e].state[s];
  end;
end;

-- Start state

startstate
begin
  for p: Page do
    present[p] := true;
    frame_of[p] := p;
    version[p] := 0;
    dirty[p] := false;
    requeue_pending[p] := false;
    flash[p] := 0;
    flash_garbage[p] := false;
  end;
  writes_left := WRITE_BUDGET;
  invalidates_left := INVALIDATE_BUDGET;
  fails_left := FAIL_BUDGET;
  repeats_left := REPEAT_BUDGET;

  for i: QueueSlot do
    undefine events[i];
    undefine completions[i];
  end;
  event_count := 0;
  completion_count := 0;

  for s: Slot do
    undefine bucket[s];
  end;
  bucket_count := 0;

  for e: Entry do
    inflight[e].phase := FREE;
    inflight[e].generation := 0;
    inflight[e].count := 0;
    for s: Slot do
      undefine inflight[e].recs[s];
      undefine inflight[e].state[s];
    end;
    stripes[e].used := false;
    undefine stripes[e].tag;
    undefine stripes[e].count;
    undefine stripes[e].recs;
    for x: Entry do
      issued_after[e][x] := false;
    end;
  end;

  notifying := false;
  undefine notify_entry;
  undefine notify_next;
  undefine notify_failed;
  completions_dropped := 0;
  repeat_held := false;
  undefine repeat;
  repeat_later_descriptors := 0;
end;

-- Cache

ruleset p: Page do
  rule "cache writes a present page"
    present[p] & writes_left > 0 & event_count < QUEUE_DEPTH & version[p] < MAX_VERSION
  ==>
    version[p] := version[p] + 1;
    dirty[p] := true;
    writes_left := writes_left - 1;
    send_event(false, p, frame_of[p]);
  endrule;

  rule "cache invalidates a page"
    present[p] & invalidates_left > 0 & event_count < QUEUE_DEPTH
  ==>
    present[p] := false;
    dirty[p] := false;
    requeue_pending[p] := false;
    undefine frame_of[p];
    invalidates_left := invalidates_left - 1;
    send_event(true, p, 0);
  endrule;

  rule "cache sends a requeued page again"
    requeue_pending[p] & event_count < QUEUE_DEPTH
  ==>
    requeue_pending[p] := false;
    send_event(false, p, frame_of[p]);
  endrule;
endruleset;

ruleset p: Page; f: Frame do
  rule "cache allocates a frame on a write"
    !present[p] & frame_free(f) & writes_left > 0 & event_count < QUEUE_DEPTH & version[p] < MAX_VERSION
  ==>
    present[p] := true;
    frame_of[p] := f;
    version[p] := version[p] + 1;
    dirty[p] := true;
    writes_left := writes_left - 1;
    send_event(false, p, f);
  endrule;
endruleset;

-- Flush coalescer

-- Acceptance, the in-flight match and the bucket insertion are one step here. The pipeline model checks
-- their timing.
rule "accept an event"
  event_count > 0 & bucket_count < BUCKET_SIZE
==>
  match_inflight(events[0]);
  apply_to_bucket(events[0]);
  pop_event();
endrule;

rule "issue a full bucket"
  bucket_count = BUCKET_SIZE & free_entry_exists()
==>
  issue_bucket();
endrule;

rule "issue an aged or flushed bucket"
  bucket_count > 0 & bucket_count < BUCKET_SIZE & free_entry_exists()
==>
  issue_bucket();
endrule;

rule "accept a completion"
  completion_count > 0 & !notifying
==>
  alias c: completions[0] do
    if inflight[c.tag.entry].phase = SENT & inflight[c.tag.entry].generation = c.tag.generation then
      notifying := true;
      notify_entry := c.tag.entry;
      notify_next := 0;
      notify_failed := c.failed;
      inflight[c.tag.entry].phase := NOTIFYING;
    elsif inflight[c.tag.entry].phase = NOTIFYING & inflight[c.tag.entry].generation = c.tag.generation then
      error "completion for an entry that is already sending notices";
    else
      if completions_dropped < 3 then
        completions_dropped := completions_dropped + 1;
      end;
    end;
  end;
  pop_completion();
endrule;

-- A notice transfers into the cache, which acts on it in the same step.
rule "send a notice"
  notifying
==>
  var action: Action;
  var last: boolean;
begin
  alias entry: inflight[notify_entry] do
  alias r: entry.recs[notify_next] do
    switch entry.state[notify_next]
      case NONE:
        action := notify_failed ? REQUEUE : CLEAN;
      case STAYS_DIRTY:
        action := STAYS_DIRTY_ACTION;
      case DROPPED:
        action := DROPPED_ACTION;
    endswitch;

    -- cache side
    if present[r.page] & frame_of[r.page] = r.frame then
      switch action
        case CLEAN:
          -- An event still waiting at the port is newer than the notice, so the page stays dirty.
          if !event_waiting(r.page) then
            assert !flash_garbage[r.page] & flash[r.page] = version[r.page] "page reported clean while the cache holds newer data";
            dirty[r.page] := false;
          end;
        case REQUEUE:
          assert dirty[r.page] "requeue for a page that the cache holds clean";
          requeue_pending[r.page] := true;
        case STAYS_DIRTY_ACTION:
        case DROPPED_ACTION:
      endswitch;
    end;

    last := notify_next + 1 = entry.count;
    if last then
      notifying := false;
      undefine notify_next;
      undefine notify_failed;
      free_inflight(notify_entry);
      undefine notify_entry;
    else
      notify_next := notify_next + 1;
    end;
  end;
  end;
endrule;

-- Back-end

ruleset e: Entry; failed: boolean do
  rule "back-end programs a stripe"
    stripes[e].used & completion_count < QUEUE_DEPTH & (!failed | fails_left > 0) & !older_stripe_waits(e)
  ==>
    -- The back-end reads each frame when it programs, so it takes whatever page the frame holds then.
    if !failed then
      for s: Slot do
        if s < stripes[e].count then
          alias r: stripes[e].recs[s] do
            if present[r.page] & frame_of[r.page] = r.frame then
              flash[r.page] := version[r.page];
              flash_garbage[r.page] := false;
            else
              flash_garbage[r.page] := true;
            end;
          end;
        end;
      end;
    else
      fails_left := fails_left - 1;
    end;

    completions[completion_count].tag := stripes[e].tag;
    completions[completion_count].failed := failed;
    completion_count := completion_count + 1;

    if !failed & repeats_left > 0 & !repeat_held then
      repeat_held := true;
      repeat.tag := stripes[e].tag;
      repeat.failed := false;
    end;

    stripes[e].used := false;
    undefine stripes[e].tag;
    undefine stripes[e].count;
    undefine stripes[e].recs;
    for x: Entry do
      issued_after[e][x] := false;
      issued_after[x][e] := false;
    end;
  endrule;
endruleset;

rule "back-end repeats an old completion"
  repeat_held & completion_count < QUEUE_DEPTH
==>
  completions[completion_count] := repeat;
  completion_count := completion_count + 1;
  repeat_held := false;
  undefine repeat;
  repeat_later_descriptors := 0;
  repeats_left := repeats_left - 1;
endrule;

rule "back-end forgets the repeat"
  repeat_held
==>
  repeat_held := false;
  undefine repeat;
  repeat_later_descriptors := 0;
  repeats_left := repeats_left - 1;
endrule;

-- Quiet end

function drained(): boolean;
begin
  if event_count > 0 | bucket_count > 0 | completion_count > 0 | notifying | repeat_held then
    return false;
  end;
  for e: Entry do
    if inflight[e].phase != FREE | stripes[e].used then
      return false;
    end;
  end;
  for p: Page do
    if requeue_pending[p] then
      return false;
    end;
  end;
  return true;
end;

rule "idle after the last write"
  drained() & writes_left = 0
==>
endrule;

-- Properties

invariant "clean page matches flash"
  forall p: Page do
    (present[p] & !dirty[p]) -> (!flash_garbage[p] & flash[p] = version[p])
  end;

-- Every dirty page is on its way to flash: waiting as an event, queued in the bucket, held by an entry
-- whose notice will clean or requeue it, or about to be sent again.
invariant "dirty page is tracked"
  forall p: Page do
    (present[p] & dirty[p]) ->
      (event_waiting(p) | requeue_pending[p] |
       (exists s: Slot do s < bucket_count & bucket[s].page = p end) |
       (exists e: Entry do
          inflight[e].phase != FREE &
          (exists s: Slot do
             s < inflight[e].count & inflight[e].recs[s].page = p & inflight[e].state[s] = NONE &
             !(notifying & notify_entry = e & s < notify_next)
           end)
        end))
  end;

invariant "drained cache holds no dirty page"
  drained() -> forall p: Page do !(present[p] & dirty[p]) end;

invariant "entry and back-end agree on ownership"
  forall e: Entry do
    (stripes[e].used -> (inflight[e].phase = SENT & stripes[e].tag.generation = inflight[e].generation)) &
    (inflight[e].phase = FREE -> !stripes[e].used)
  end;

invariant "one completion at a time"
  forall e: Entry do
    (inflight[e].phase = NOTIFYING) = (notifying & notify_entry = e)
  end;

invariant "bucket pages are distinct"
  forall s: Slot do
    forall t: Slot do
      (s < bucket_count & t < bucket_count & s != t) -> bucket[s].page != bucket[t].page
    end
  end;

liveness "every stripe completes"
  drained();
