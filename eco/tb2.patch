--- a/tb/flc_tb.sv
+++ b/tb/flc_tb.sv
@@ -275,9 +275,11 @@
   longint cpl_due[$];
   bit cpl_fired = 0;
   bit [7:0] last_tag = 0;
+  bit desc_manual = 0;
 
   always @(negedge core_clk) begin
-    desc_ready = chance(desc_ready_percent);
+    if (!desc_manual)
+      desc_ready = chance(desc_ready_percent);
     if (cpl_fired)
       cpl_valid = 0;
     cpl_fired = 0;
@@ -374,6 +376,10 @@
   bit desc_waiting = 0;
   bit [128:0] desc_held = 0;
   bit desc_expect_beat = 0;
+  longint desc_beats = 0;
+  longint flush_last_beat = 0;
+  longint desc_last_cycle = 0;
+  longint cpl_cycle = 0;
   bit notice_waiting = 0;
   bit [63:0] notice_held = 0;
   int notice_action_changes = 0;
@@ -487,6 +493,8 @@
       if (desc_expect_beat && !desc_valid)
         fail("descriptor beats are not back to back");
       desc_expect_beat = 0;
+      if (beat_index != 0 && desc_ready && !desc_valid)
+        fail($sformatf("desc_ready is high and beat %0d of the descriptor is not offered", beat_index));
       if (desc_valid) begin
         if ($isunknown({desc_last, desc_data}))
           fail("descriptor beat has unknown bits");
@@ -495,6 +503,7 @@
           header_flow = flow;
         end
         if (desc_ready) begin
+          desc_beats++;
           beats[beat_index] = desc_data;
           if (desc_last != (beat_index == 4))
             fail($sformatf("desc_last is %0d on beat %0d", desc_last, beat_index));
@@ -514,6 +523,9 @@
               $display("%0d: descriptor key %04h tag %02h count %0d reason %0d records %0h", cycle, item.key, item.tag,
                        item.count, item.reason, item.records);
             last_tag = item.tag;
+            desc_last_cycle = cycle;
+            if (item.reason == REASON_FLUSH)
+              flush_last_beat = cycle;
             if (cpl_auto)
               queue_completion(item.tag);
             beat_index = 0;
@@ -534,6 +546,7 @@
         if (message != "")
           fail(message);
         cpl_fired = 1;
+        cpl_cycle = cycle;
       end
 
       // Notices
@@ -1143,6 +1156,104 @@
       fail($sformatf("across-bucket pattern %s measured %0d events", cross_pattern_name(pattern), count));
   endtask
 
+  // Across buckets from empty buckets. The keys are sent strictly in turn
+  // with no head start, so every key fills its bucket in the same turn, once
+  // every 16 turns. The window runs from one acceptance to the one a whole
+  // number of those periods later, so it holds the same number of fill
+  // bursts wherever it starts.
+  localparam int BURST_PATTERNS = 6;
+  localparam int BURST_EVENTS = 512;
+  localparam int BURST_PERIODS = 4;
+
+  function automatic int burst_keys(int pattern);
+    case (pattern)
+      0, 3: return 2;
+      1: return 3;
+      2, 4: return 4;
+      default: return 16;
+    endcase
+  endfunction
+
+  function automatic string burst_name(int pattern);
+    if (pattern < 3)
+      return $sformatf("from_empty_one_set_%0d_keys", burst_keys(pattern));
+    return $sformatf("from_empty_%0d_sets", burst_keys(pattern));
+  endfunction
+
+  function automatic bit [15:0] burst_key(int pattern, int index);
+    if (pattern < 3)
+      return {4'hA, 5'(index), 7'h2B};
+    return {4'hB, 5'(pattern), 7'(9 + 7 * index)};
+  endfunction
+
+  // Runs of one key in turn with another key, of its own set or of another
+  // set. The other key gets a head start of half a bucket, so the two fill
+  // 16 events apart and neither fill waits for the descriptor ahead of it.
+  // The window starts at the first event of a run and spans whole runs and
+  // whole fill periods of both keys.
+  localparam int RUN_SKIP = 48;
+  localparam int RUN_EVENTS = 384;
+  localparam int RUN_HEAD_START = 8;
+
+  function automatic bit [15:0] run_key(bit same_set, int index);
+    return {4'hC, 5'(1 + index), (index > 0 && !same_set) ? 7'h46 : 7'h45};
+  endfunction
+
+  // Sends a run of events of distinct pages to each key in turn, after a
+  // lead-in to the last key, and measures from the acceptance after the
+  // skipped ones over the given number of intervals. Returns the cycles of
+  // the window, and the descriptors and insertions from the lead-in until
+  // the pipeline is empty. An insertion is an accepted dirty event that is
+  // not absorbed as a repeat.
+  task automatic measure_turns(string name, bit [15:0] keys[$], int run, int lead_in, int skip, int intervals,
+                               output longint cycles, output int stripes, output longint insertions);
+    int sent[$];
+    int first_descriptor;
+    int last;
+    longint events;
+    longint repeats;
+    first_descriptor = descriptor_log.size();
+    events = model.events;
+    repeats = model.repeats;
+    foreach (keys[k])
+      sent.push_back(0);
+
+    last = keys.size() - 1;
+    for (int i = 0; i < lead_in; i++) begin
+      void'(send_dirty(keys[last], 10'(sent[last] * 37 + 11 * last)));
+      sent[last]++;
+    end
+    for (int index = 0; index <= skip + intervals; index++) begin
+      int k;
+      k = (index / run) % keys.size();
+      void'(send_dirty(keys[k], 10'(sent[k] * 37 + 11 * k)));
+      sent[k]++;
+    end
+
+    while (model.events < events + lead_in + skip)
+      @(negedge core_clk);
+    measuring = 1;
+    measure_count = 0;
+    wait_events_taken();
+    measuring = 0;
+    cycles = measure_last - measure_first;
+    if (measure_count != intervals + 1)
+      fail($sformatf("%s measured %0d events", name, measure_count));
+
+    // Stripes against insertions. The intake holds at most 16 events, and a
+    // pipeline that holds keys of one set takes about 4 cycles an event, so
+    // every accepted event has reached its bucket 256 cycles after the last
+    // acceptance.
+    wait_cycles(256);
+    while (desc_valid || beat_index != 0)
+      @(negedge core_clk);
+    stripes = descriptor_log.size() - first_descriptor;
+    insertions = model.events - events - (model.repeats - repeats);
+    $display("workload: %s, %0d stripes for %0d insertions", name, stripes, insertions);
+    if (16 * stripes > insertions)
+      fail($sformatf("%s: %0d stripes for %0d insertions, more than one per 16", name, stripes, insertions));
+  endtask
+
   // Workload
   task automatic test_workload();
     longint events_before;
@@ -1151,6 +1262,12 @@
     real rate;
     longint cycles;
     longint count;
+    bit [15:0] keys[$];
+    int periods;
+    int runs;
+    int stripes;
+    longint insertions;
+    string name;
     start();
 
     // Same bucket
@@ -1182,7 +1299,49 @@
         cross_rate = rate;
       flush_and_wait();
     end
+
+    // From empty buckets
+    for (int pattern = 0; pattern < BURST_PATTERNS; pattern++) begin
+      keys.delete();
+      for (int k = 0; k < burst_keys(pattern); k++)
+        keys.push_back(burst_key(pattern, k));
+      periods = (BURST_EVENTS + 16 * keys.size() - 1) / (16 * keys.size());
+      if (periods < BURST_PERIODS)
+        periods = BURST_PERIODS;
+      count = 16 * keys.size() * periods;
+      measure_turns(burst_name(pattern), keys, 1, 0, CROSS_SKIP, count, cycles, stripes, insertions);
+      rate = real'(cycles) / real'(count);
+      $display("FIGURE cross_bucket_%s_cycles_per_event %0.3f", burst_name(pattern), rate);
+      if (cycles > 2 * count)
+        fail($sformatf("across buckets, %s: %0d events in %0d cycles, %0.3f cycles per event, above 2",
+                       burst_name(pattern), count, cycles, rate));
+      if (rate > cross_rate)
+        cross_rate = rate;
+      flush_and_wait();
+    end
     $display("FIGURE cross_bucket_cycles_per_event %0.3f", cross_rate);
+
+    // Runs of one key. A change of bucket and the r - 1 events that stay in
+    // the open bucket take r + 1 cycles. Sign-off judges these rates as
+    // goals, and a miss does not fail the run, because a failing workload run
+    // gives sign-off none of its figures, the power window included. The
+    // across-bucket rates and the stripe count still fail here.
+    for (int run = 2; run <= 4; run++) begin
+      for (int same_set = 1; same_set >= 0; same_set--) begin
+        if (same_set)
+          name = $sformatf("run_%0d_same_set", run);
+        else
+          name = $sformatf("run_%0d_other_set", run);
+        keys = '{run_key(same_set, 0), run_key(same_set, 1)};
+        runs = RUN_EVENTS / run;
+        measure_turns(name, keys, run, RUN_HEAD_START, RUN_SKIP, RUN_EVENTS, cycles, stripes, insertions);
+        rate = real'(cycles) / real'(runs);
+        $display("FIGURE %s_cycles_per_run %0.3f", name, rate);
+        if (cycles > (run + 1) * runs)
+          $display("workload: %s takes %0.3f cycles per run, above %0d", name, rate, run + 1);
+        flush_and_wait();
+      end
+    end
     set_ctrl(1, 0);
 
     // Busy phase for power: ramp, stress window, then the queued events
@@ -1510,6 +1669,126 @@
     $display("cases: flush behind a stalled pipeline, 16 variants");
   endtask
 
+  // End of a flush. Every bucket open at the write must be issued, the given
+  // key with reason flush, and no flushed descriptor may end after
+  // STATUS.flush_busy has read 0.
+  task automatic flush_check(string name, bit [15:0] key, int first, int limit = 200);
+    bit [31:0] status;
+    int polls;
+    longint idle;
+    polls = 0;
+    do begin
+      apb_read(ADDR_STATUS, status);
+      polls++;
+    end while (status[8] && polls < limit);
+    idle = cycle;
+    if (status[8])
+      fail($sformatf("%s: STATUS.flush_busy stays set", name));
+    while (desc_valid || beat_index != 0)
+      @(negedge core_clk);
+    wait_cycles(4);
+    if (model.flush_missed() != "")
+      fail($sformatf("%s: open buckets left:%s", name, model.flush_missed()));
+    else if (find_descriptor(key, REASON_FLUSH, first) < 0)
+      fail($sformatf("%s: key %04h not issued by the flush", name, key));
+    if (!status[8] && flush_last_beat > idle)
+      fail($sformatf("%s: a flushed descriptor ended %0d cycles after STATUS.flush_busy read 0", name,
+                     flush_last_beat - idle));
+    flush_active = 0;
+  endtask
+
+  // Flush written with the pipeline frozen. Every in-flight entry holds a
+  // stripe whose completion is held, so the blocker's 16th record waits for an
+  // entry and the pipeline stops when the next event reaches the insert stage.
+  // The youngest event opens a bucket in set 43. With 0 or 1 events of other
+  // sets between it and the blocker it stops in stage 5 or 3, and the walk
+  // starts before the pipeline moves again. With 2 or 3 it waits in the
+  // intake. Each case lets go exactly as many completions as it adds stripes,
+  // so the table is full again for the next.
+  task automatic frozen_flush_cases();
+    bit [15:0] blocker;
+    bit [15:0] fresh;
+    int first;
+    string name;
+    blocker = {4'h4, 5'h11, 7'h15};
+    flush_and_wait();
+    drain();
+
+    // Full in-flight table
+    cpl_hold = 1;
+    first = descriptor_log.size();
+    for (int entry = 0; entry < ENTRIES; entry++)
+      fill_stripe(16'h3140 + 16'(entry), 0);
+    wait_descriptors(first + ENTRIES, 20000);
+
+    for (int ahead = 0; ahead < 4; ahead++) begin
+      name = $sformatf("flush with the pipeline frozen, %0d events between the fill and the new bucket", ahead);
+      fresh = {4'h5, 5'(ahead), 7'h2B};
+      for (int page = 0; page < 15; page++)
+        void'(send_dirty(blocker, 10'(page)));
+      wait_events_taken();
+      wait_cycles(8);
+
+      // Fill, events between, new bucket
+      first = descriptor_log.size();
+      void'(send_dirty(blocker, 10'd15));
+      for (int i = 0; i < ahead; i++)
+        void'(send_dirty({4'h6, 5'(ahead), 7'(44 + i)}, 10'(i)));
+      void'(send_dirty(fresh, 10'd100));
+      wait_events_taken(400);
+      wait_cycles(12);
+
+      set_ctrl(model.age_enable, 1);
+      wait_cycles(20);
+      release_completions(ahead + 2);
+      flush_check(name, fresh, first);
+    end
+    cpl_hold = 0;
+    drain();
+    $display("cases: a flush written with the pipeline frozen behind a new bucket, 4 variants");
+  endtask
+
+  // Flush written during a run of events of one new key, which enter the
+  // pipeline one a cycle. The youngest event at the request is then followed
+  // into the pipeline by the next one of the run in the cycle after it, or
+  // the request comes before or after the run, as the offset moves. The walk
+  // must start in every case and issue the bucket that was opened before the
+  // write.
+  localparam int FLUSH_RUN = 12;
+
+  task automatic flush_in_run_cases();
+    bit [15:0] opened;
+    bit [15:0] run;
+    int first;
+    int trial;
+    string name;
+    trial = 0;
+    for (int offset = 12; offset < 40; offset++) begin
+      name = $sformatf("flush during a run of one key, offset %0d", offset);
+      opened = {4'h7, 5'h0C, 7'(trial)};
+      run = {4'h8, 5'h0D, 7'(trial + 1)};
+      void'(send_dirty(opened, 10'(trial)));
+      wait_events_taken();
+      wait_cycles(8);
+
+      first = descriptor_log.size();
+      @(posedge apb_clk);
+      fork
+        set_ctrl(model.age_enable, 1);
+        begin
+          wait_cycles(offset);
+          for (int i = 0; i < FLUSH_RUN; i++)
+            void'(send_dirty(run, 10'(i)));
+        end
+      join
+      flush_check(name, opened, first, 50);
+      trial++;
+    end
+    flush_and_wait();
+    drain();
+    $display("cases: a flush written during a run of one key, %0d offsets", trial);
+  endtask
+
   // Every way of one set ageing together
   localparam int AGE_TEST_PERIOD = 4;
 
@@ -1915,6 +2194,7 @@
   // four keys ahead of F, or an invalidate of a key of the set that has no
   // bucket. With equal age stamps the lowest way goes, which is K0's. One of
   // the four leaves evicted, holding every event sent to it before F.
+  // Where F is kept, up to three events of F follow right behind it.
   task automatic meet_evict_cases();
     bit [15:0] keys[4];
     bit [15:0] f;
@@ -1922,7 +2202,6 @@
     int first;
     int gap;
     int trials;
-    int ahead;
     string name;
     foreach (keys[k])
       keys[k] = meet_key(k);
@@ -1931,37 +2210,255 @@
     victims = {keys[0], keys[1], keys[2], keys[3]};
     for (int kind = 0; kind < 10; kind++) begin
       for (int separation = 0; separation < MEET_SEPARATIONS - 1; separation++) begin
-        ahead = kind < 4 ? kind : kind % 2;
-        name = $sformatf("eviction case %0d, %s", kind, meet_separation_text(separation));
-        if (trace)
-          $display("%0d: %s", cycle, name);
-        first = descriptor_log.size();
-        foreach (keys[k])
-          meet_open(keys[k], 2);
-        meet_quiet();
-        if (kind < 4)
-          void'(meet_dirty(keys[ahead]));
-        else if (kind < 6)
-          meet_repeat(keys[ahead]);
-        else if (kind < 8)
-          meet_inval(keys[ahead], 1);
-        else if (kind == 8)
+        for (int followers = 0; followers < (separation == 0 || kind == 8 ? 4 : 1); followers++) begin
+          name = $sformatf("eviction case %0d, %s, %0d behind", kind, meet_separation_text(separation), followers);
+          if (trace)
+            $display("%0d: %s", cycle, name);
+          first = descriptor_log.size();
           foreach (keys[k])
-            void'(meet_dirty(keys[k]));
-        else
-          meet_inval(meet_key(5), 0);
-        gap = meet_separate(separation);
-        void'(meet_dirty(f, gap));
-        meet_quiet();
-        meet_evictions(name, first, victims, 1, 1);
-        meet_settle(name);
-        trials++;
-        meet_trials++;
+            meet_open(keys[k], 2);
+          meet_quiet();
+          meet_ahead(keys, kind);
+          gap = meet_separate(separation);
+          void'(meet_dirty(f, gap));
+          meet_followers(f, followers, kind);
+          meet_quiet();
+          meet_evictions(name, first, victims, 1, 1);
+          meet_settle(name);
+          trials++;
+          meet_trials++;
+        end
       end
     end
     $display("cases: a full set with a key in the pipeline when a new key must evict, %0d trials", trials);
   endtask
 
+  // The event of the set ahead of F in the eviction cases
+  function automatic void meet_ahead(bit [15:0] keys[4], int kind);
+    int ahead;
+    ahead = kind < 4 ? kind : kind % 2;
+    if (kind < 4)
+      void'(meet_dirty(keys[ahead]));
+    else if (kind < 6)
+      meet_repeat(keys[ahead]);
+    else if (kind < 8)
+      meet_inval(keys[ahead], 1);
+    else if (kind == 8)
+      foreach (keys[k])
+        void'(meet_dirty(keys[k]));
+    else
+      meet_inval(meet_key(5), 0);
+  endfunction
+
+  // Events of F right behind it: an insert, an absorbed repeat and an
+  // invalidate of a queued page, or an invalidate that empties the bucket and
+  // two inserts that open it again
+  function automatic void meet_followers(bit [15:0] f, int count, int variant);
+    for (int i = 0; i < count; i++) begin
+      case (variant % 2 == 0 ? i : 3 + i)
+        0, 4, 5: void'(meet_dirty(f));
+        1: meet_repeat(f);
+        default: meet_inval(f, 1);
+      endcase
+    end
+  endfunction
+
+  // Completions held so far, let go one at a time
+  task automatic release_completions(int count);
+    for (int i = 0; i < count; i++) begin
+      if (cpl_queue.size() == 0) begin
+        fail("no held completion to let go");
+        return;
+      end
+      cpl_direct.push_back(cpl_queue.pop_front());
+      void'(cpl_due.pop_front());
+    end
+  endtask
+
+  // A new key kept in stage 2 with the pipeline frozen. Every in-flight entry
+  // holds a stripe whose completion is held, so a full bucket waits for an
+  // entry and the pipeline stops when the next event reaches the insert
+  // stage. In variant 0 a full bucket of another set waits ahead of a run of
+  // one or two inserts of K0, which is in the full set, so the pipeline stops
+  // while F is kept. In variant 1 the run is K0's 16th record, whose fill
+  // frees K0's way for F, or its 16th and 17th. The 17th then reaches the
+  // insert stage and stops the pipeline in the cycle in which F is first
+  // kept, while the event behind F waits to enter. Completions go one at a
+  // time, for the waiting stripe and for an evicted bucket.
+  task automatic meet_frozen_cases();
+    bit [15:0] keys[4];
+    bit [15:0] f;
+    bit [15:0] blocker;
+    bit [15:0] victims[$];
+    int first;
+    int full;
+    int evictions;
+    string name;
+    foreach (keys[k])
+      keys[k] = meet_key(k);
+    f = meet_key(4);
+    blocker = {4'h3, 5'h1D, 7'(MEET_SET + 3)};
+    victims = {keys[0], keys[1], keys[2], keys[3]};
+
+    drain();
+    cpl_hold = 1;
+    first = descriptor_log.size();
+    for (int entry = 0; entry < ENTRIES; entry++)
+      fill_stripe(16'h2600 + entry, 0);
+    wait_descriptors(first + ENTRIES, 20000);
+    for (int variant = 0; variant < 2; variant++) begin
+      for (int run = 1; run <= 2; run++) begin
+        for (int followers = 0; followers < 4; followers++) begin
+          name = $sformatf("frozen eviction case %0d, run of %0d, %0d behind", variant, run, followers);
+          if (trace)
+            $display("%0d: %s", cycle, name);
+          first = descriptor_log.size();
+          foreach (keys[k])
+            meet_open(keys[k], k == 0 && variant == 1 ? 15 : 2);
+          if (variant == 0)
+            meet_open(blocker, 15);
+          meet_quiet();
+          if (variant == 0)
+            void'(meet_dirty(blocker));
+          for (int i = 0; i < run; i++)
+            void'(meet_dirty(keys[0]));
+          void'(meet_dirty(f));
+          meet_followers(f, followers, run + variant);
+          wait_cycles(40);
+          evictions = variant == 0 || run == 2;
+          release_completions(1);
+          wait_cycles(30);
+          release_completions(evictions);
+          meet_quiet();
+          meet_evictions(name, first, victims, evictions, evictions);
+
+          // One entry for each bucket that the top-up fills
+          full = 0;
+          foreach (meet_row[key]) begin
+            if (meet_row[key].records.size() > 0 && key[6:0] == MEET_SET)
+              full++;
+          end
+          release_completions(full);
+          meet_settle(name);
+          meet_trials++;
+        end
+      end
+    end
+    cpl_hold = 0;
+    drain();
+    $display("cases: a new key kept for eviction with the pipeline frozen, 16 trials");
+  endtask
+
+  // A bucket fills and the bucket of its key that restarts at once leaves
+  // right behind it, so that two snapshots of one key follow closely. K0 is
+  // opened first with 15 records, and its 16th and 17th records are sent
+  // together. A new key F then evicts the lowest way, K0's, whose restarted
+  // bucket holds the 17th record.
+  task automatic meet_fill_evict_cases();
+    bit [15:0] keys[4];
+    bit [15:0] f;
+    bit [15:0] victims[$];
+    int first;
+    int gap;
+    int restarted;
+    string name;
+    foreach (keys[k])
+      keys[k] = meet_key(k);
+    f = meet_key(4);
+    victims = {keys[0], keys[1], keys[2], keys[3]};
+    restarted = 0;
+    for (int separation = 0; separation < MEET_SEPARATIONS; separation++) begin
+      name = $sformatf("fill and eviction of one key, %s", meet_separation_text(separation));
+      if (trace)
+        $display("%0d: %s", cycle, name);
+      first = descriptor_log.size();
+      foreach (keys[k])
+        meet_open(keys[k], k == 0 ? 15 : 1);
+      meet_quiet();
+      meet_open(keys[0], 2);
+      gap = meet_separate(separation);
+      void'(meet_dirty(f, gap));
+      meet_quiet();
+      for (int i = first; i + 1 < descriptor_log.size(); i++) begin
+        if (descriptor_log[i].key == keys[0] && descriptor_log[i].reason == REASON_FULL
+            && descriptor_log[i + 1].key == keys[0] && descriptor_log[i + 1].reason == REASON_EVICTED)
+          restarted++;
+      end
+      meet_evictions(name, first, victims, 1, 1);
+      meet_settle(name);
+      meet_trials++;
+    end
+    $display("cases: a full bucket and the eviction of its restarted bucket, %0d of %0d trials back to back", restarted,
+             MEET_SEPARATIONS);
+  endtask
+
+  // The same with a flush. A first trial learns when the flush issues K0's
+  // bucket, and the 16th and 17th records are then sent from 20 to 4 cycles
+  // before that, which straddles the flush's arrival at the set. Either
+  // bucket may leave with the flush, so the bench's copy of K0 is not used,
+  // and a second flush empties the set.
+  task automatic meet_fill_flush_cases();
+    bit [15:0] k0;
+    longint start;
+    longint learnt;
+    int first;
+    int index;
+    int outcomes[3];
+    bucket_row row;
+    string name;
+    k0 = meet_key(0);
+    learnt = 0;
+    outcomes = '{0, 0, 0};
+    for (int lead = -100; lead <= 20; lead++) begin
+      if (lead > -100 && lead < 4)
+        continue;
+      name = $sformatf("fill and flush of one key, lead %0d", lead);
+      if (trace)
+        $display("%0d: %s", cycle, name);
+      meet_open(k0, 15);
+      meet_quiet();
+      first = descriptor_log.size();
+      fork
+        flush_and_wait();
+        begin
+          @(posedge apb_penable);
+          start = cycle;
+          if (lead > -100) begin
+            while (cycle < start + learnt - lead)
+              @(negedge core_clk);
+            meet_open(k0, 2);
+          end
+        end
+      join
+      meet_quiet();
+      index = find_descriptor(k0, REASON_FLUSH, first);
+      if (lead == -100) begin
+        if (index < 0)
+          fail($sformatf("%s: the flush did not issue key %04h", name, k0));
+        else
+          learnt = descriptor_log[index].cycle - start;
+      end else begin
+        // Flushed with 15 records, with 1 after the fill, or not at all
+        if (index < 0)
+          outcomes[2]++;
+        else
+          outcomes[descriptor_log[index].count == 15 ? 0 : 1]++;
+        if (trace)
+          $display("%s: flushed with %0d records", name, index < 0 ? 0 : descriptor_log[index].count);
+        if (find_descriptor(k0, REASON_FULL, first) < 0 && (index < 0 || descriptor_log[index].count != 15))
+          fail($sformatf("%s: key %04h did not fill", name, k0));
+      end
+      flush_and_wait();
+      row = meet_bucket(k0);
+      row.records.delete();
+      meet_trials++;
+    end
+    $display("cases: a flush around the fill of a bucket: %0d flushed before the fill, %0d after it, %0d missed",
+             outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("fill and flush of one key: the sweep did not straddle the fill");
+  endtask
+
   // Ageing of a bucket of the set while other keys of the set are looked up.
   // A marker bucket of another set leaves aged right after an epoch
   // advance, which fixes the cycle in which C, opened at once, leaves aged
@@ -2248,7 +2745,10 @@
     meet_write_back_cases();
     meet_freeing_cases();
     meet_evict_cases();
+    meet_frozen_cases();
+    meet_fill_evict_cases();
     meet_settle("meeting cases", 1);
+    meet_fill_flush_cases();
     meet_ageing_cases();
     meet_flush_cases();
     meet_settle("meeting cases", 1);
@@ -2268,6 +2768,330 @@
     $display("cases: %0d trials of keys of one set meeting in the pipeline", meet_trials);
   endtask
 
+  // Stripes queued behind a stalled descriptor stream, with desc_ready
+  // driven by hand
+  localparam int QUEUE_BURST = 20;
+
+  // Exactly count more beats transfer, then desc_ready is low again
+  task automatic let_beats(int count, int limit = 2000);
+    longint target;
+    int waited;
+    @(negedge core_clk);
+    target = desc_beats + count;
+    waited = 0;
+    while (desc_beats < target && waited < limit) begin
+      desc_ready = 1;
+      @(negedge core_clk);
+      waited++;
+    end
+    desc_ready = 0;
+    if (desc_beats < target)
+      fail($sformatf("%0d more descriptor beats expected, %0d transferred", count, count - (target - desc_beats)));
+  endtask
+
+  // Full stripes of keys in distinct sets
+  task automatic queue_burst(bit [15:0] base, int count, int base_page);
+    for (int i = 0; i < count; i++)
+      fill_stripe(base + 16'(i), base_page);
+  endtask
+
+  task automatic wait_completions_taken(int limit = 2000);
+    int waited;
+    waited = 0;
+    while ((cpl_direct.size() > 0 || cpl_valid) && waited < limit) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (cpl_direct.size() > 0 || cpl_valid)
+      fail("completions were not taken");
+    wait_cycles(8);
+  endtask
+
+  // A completion offered so that it is accepted offset cycles after the
+  // transfer of the last beat at the pins (-1, 0 or 1)
+  task automatic complete_around_last_beat(bit [7:0] tag, int offset);
+    int waited;
+    waited = 0;
+    while (!(desc_valid && beat_index == 4 && cpl_ready === 1 && !cpl_valid && cpl_direct.size() == 0)
+           && waited < 500) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (offset >= 0)
+      desc_ready = 1;
+    if (offset <= 0) begin
+      cpl_data = {23'h0, 1'b0, tag};
+      cpl_valid = 1;
+    end
+    @(negedge core_clk);
+    desc_ready = offset < 0;
+    if (offset > 0) begin
+      cpl_data = {23'h0, 1'b0, tag};
+      cpl_valid = 1;
+    end
+    @(negedge core_clk);
+    desc_ready = 0;
+    wait_completions_taken();
+    if (cpl_cycle - desc_last_cycle != offset)
+      fail($sformatf("completion %02h taken %0d cycles after the last beat, meant %0d", tag,
+                     cpl_cycle - desc_last_cycle, offset));
+  endtask
+
+  // A completion taken 3 to 1 cycles before the last beat of a descriptor
+  // that streams with desc_ready high, while the next stripe's header and
+  // records load behind it
+  task automatic complete_while_streaming(int offset, output bit [7:0] tag);
+    longint start;
+    int waited;
+    waited = 0;
+    while (!(desc_valid && beat_index == 0 && cpl_ready === 1 && !cpl_valid && cpl_direct.size() == 0)
+           && waited < 500) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    start = desc_beats;
+    desc_ready = 1;
+    for (int step = 1; desc_beats < start + 5 && step < 50; step++) begin
+      @(negedge core_clk);
+      if (step == 4 + offset) begin
+        tag = beats[0][23:16];
+        cpl_data = {23'h0, 1'b0, tag};
+        cpl_valid = 1;
+      end
+    end
+    desc_ready = 0;
+    wait_completions_taken();
+    if (cpl_cycle - desc_last_cycle != offset)
+      fail($sformatf("completion %02h taken %0d cycles after the last beat, meant %0d", tag,
+                     cpl_cycle - desc_last_cycle, offset));
+  endtask
+
+  // STATUS counts every entry taken, queued or sent. A completion for a
+  // stripe whose descriptor has not transferred in full names no stripe in
+  // flight: every tag while the stripes wait, the head stripe's tag after
+  // each of its first four beats, and a completion taken 1 to 3 cycles
+  // before its last beat, with the registers full or with the descriptor
+  // streaming. The stripe's own completion then produces its notices, and
+  // so does one taken in the cycle of the last beat or after it.
+  task automatic queue_status_cases();
+    bit [31:0] status;
+    bit [7:0] tag;
+    int marker;
+    longint dropped;
+    bit forgotten;
+    drain();
+    cpl_hold = 1;
+    desc_manual = 1;
+    desc_ready = 0;
+    queue_burst(16'h2800, QUEUE_BURST, 0);
+    wait_events_taken(2000);
+    wait_cycles(40);
+    apb_read(ADDR_STATUS, status);
+    if (status[6:0] != QUEUE_BURST)
+      fail($sformatf("%0d stripes queued: STATUS reads %0d entries", QUEUE_BURST, status[6:0]));
+
+    marker = notice_log.size();
+    dropped = model.cpl_dropped;
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      for (int generation = 0; generation < 4; generation++) begin
+        if (!model.in_flight({2'(generation), 6'(entry)}))
+          cpl_direct.push_back({23'h0, 1'b0, 2'(generation), 6'(entry)});
+      end
+    end
+    wait_completions_taken(4000);
+    for (int sent = 1; sent <= 4; sent++) begin
+      let_beats(1);
+      wait_cycles(4);
+      cpl_direct.push_back({23'h0, 1'b0, beats[0][23:16]});
+      wait_completions_taken();
+    end
+    tag = beats[0][23:16];
+    complete_around_last_beat(tag, -1);
+    wait_cycles(40);
+    if (notice_log.size() != marker)
+      fail($sformatf("completions for stripes not sent in full gave %0d notices", notice_log.size() - marker));
+    apb_expect(ADDR_CPL_DROPPED, model.cpl_dropped, "completions for stripes not sent in full");
+    if (model.cpl_dropped == dropped)
+      fail("no completion for a stripe not sent in full was counted as dropped");
+
+    // The stripe's own completion, then early ones while the next stripes stream
+    release_completions(1);
+    wait_notices(marker, 16, 500);
+    for (int offset = -3; offset <= -1; offset++) begin
+      wait_cycles(8);
+      marker = notice_log.size();
+      complete_while_streaming(offset, tag);
+      wait_cycles(40);
+      forgotten = notice_log.size() > marker;
+      if (forgotten) begin
+        // The design has answered the stripe, so the model drops it too and
+        // the run goes on in step
+        fail($sformatf("completion %02h taken %0d cycles before the last beat of its descriptor gave %0d notices", tag,
+                       -offset, notice_log.size() - marker));
+        model.forget(tag, notice_log.size() - marker);
+      end
+      marker = notice_log.size();
+      release_completions(1);
+      if (forgotten)
+        wait_completions_taken();
+      else
+        wait_notices(marker, 16, 500);
+    end
+
+    // Completions in and after the last beat's cycle
+    for (int offset = 0; offset <= 1; offset++) begin
+      marker = notice_log.size();
+      let_beats(4);
+      tag = beats[0][23:16];
+      complete_around_last_beat(tag, offset);
+      wait_notices(marker, 16, 500);
+      if (notice_log.size() > marker && notice_log[marker][58:51] != tag)
+        fail($sformatf("completion %02h taken %0d cycles after the last beat gave notices of tag %02h", tag, offset,
+                       notice_log[marker][58:51]));
+    end
+    apb_read(ADDR_STATUS, status);
+    if (status[6:0] != QUEUE_BURST - 6)
+      fail($sformatf("%0d stripes left: STATUS reads %0d entries", QUEUE_BURST - 6, status[6:0]));
+
+    desc_manual = 0;
+    desc_ready_percent = 100;
+    cpl_hold = 0;
+    drain();
+  endtask
+
+  // A notice walk while the beat registers are full. Stripe A is sent and
+  // its completion held, B and C are queued with desc_ready low, and their
+  // first few beats transfer, so that the registers hold any run of three
+  // beats of B and C. A's completion then starts a walk that takes the
+  // record SRAMs' read data, and desc_ready rises a given number of cycles
+  // after the completion is taken. With a delay of -1 it rises only after
+  // every notice of A has gone, which must not wait for it.
+  task automatic walk_steal_trial(int trial, int sent, int delay, int notice_percent);
+    int first;
+    int marker;
+    longint taken;
+    int waited;
+    first = descriptor_log.size();
+    cpl_hold = 1;
+    desc_manual = 1;
+    desc_ready = 1;
+    fill_stripe(16'h2900, 16 * trial);
+    wait_descriptors(first + 1, 500);
+    desc_ready = 0;
+    fill_stripe(16'h2901, 16 * trial);
+    fill_stripe(16'h2902, 16 * trial);
+    wait_events_taken(500);
+    wait_cycles(30);
+    let_beats(sent);
+    wait_cycles(8);
+
+    marker = notice_log.size();
+    notice_ready_percent = notice_percent;
+    taken = cpl_cycle;
+    release_completions(1);
+    waited = 0;
+    while (cpl_cycle == taken && waited < 200) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (delay < 0) begin
+      for (waited = 0; notice_log.size() < marker + 16 && waited < 400; waited++)
+        @(negedge core_clk);
+      if (notice_log.size() < marker + 16)
+        fail($sformatf("%0d of 16 notices sent in 400 cycles with desc_ready low", notice_log.size() - marker));
+    end else begin
+      while (cycle < cpl_cycle + delay)
+        @(negedge core_clk);
+    end
+    desc_ready = 1;
+    wait_notices(marker, 16, 400);
+    wait_descriptors(first + 3, 400);
+    notice_ready_percent = 100;
+    release_completions(2);
+    wait_notices(marker, 48, 400);
+  endtask
+
+  task automatic walk_steal_cases();
+    int trial;
+    trial = 0;
+    for (int sent = 0; sent < 5; sent++) begin
+      for (int delay = -1; delay <= 20; delay++) begin
+        walk_steal_trial(trial, sent, delay, 100);
+        trial++;
+      end
+      for (int delay = 0; delay <= 28; delay += 4) begin
+        walk_steal_trial(trial, sent, delay, 50);
+        trial++;
+      end
+    end
+    desc_manual = 0;
+    cpl_hold = 0;
+    drain();
+    $display("cases: notice walks with the beat registers full, %0d trials", trial);
+  endtask
+
+  // A flush behind a burst of queued stripes. STATUS.flush_busy must read 1
+  // until the last flushed descriptor's last beat has transferred, however
+  // long desc_ready stays low.
+  task automatic queued_flush_cases();
+    bit [31:0] status;
+    int first;
+    int flushed;
+    int expected;
+    int polls;
+    drain();
+    desc_manual = 1;
+    desc_ready = 0;
+    expected = 4;
+    queue_burst(16'h2A00, QUEUE_BURST, 0);
+    for (int k = 0; k < expected; k++)
+      void'(send_dirty(16'h2B10 + 16'(k), 10'(k)));
+    wait_events_taken(2000);
+    wait_cycles(40);
+    first = descriptor_log.size();
+    set_ctrl(model.age_enable, 1);
+    for (int poll = 0; poll < 8; poll++) begin
+      apb_read(ADDR_STATUS, status);
+      if (!status[8])
+        fail($sformatf("STATUS.flush_busy reads 0 with %0d flushed stripes queued", expected));
+    end
+    if (status[6:0] != QUEUE_BURST + expected)
+      fail($sformatf("%0d stripes queued after the flush: STATUS reads %0d entries", QUEUE_BURST + expected,
+                     status[6:0]));
+
+    desc_manual = 0;
+    desc_ready_percent = 60;
+    polls = 0;
+    do begin
+      apb_read(ADDR_STATUS, status);
+      polls++;
+    end while (status[8] && polls < 2000);
+    flushed = 0;
+    for (int i = first; i < descriptor_log.size(); i++)
+      flushed += descriptor_log[i].reason == REASON_FLUSH;
+    if (status[8])
+      fail("STATUS.flush_busy stays set after a flush behind queued stripes");
+    else if (flushed < expected)
+      fail($sformatf("STATUS.flush_busy reads 0 after %0d of %0d flushed descriptors", flushed, expected));
+    while (desc_valid || beat_index != 0)
+      @(negedge core_clk);
+    wait_cycles(4);
+    if (model.flush_missed() != "")
+      fail($sformatf("flush behind queued stripes left open buckets:%s", model.flush_missed()));
+    flush_active = 0;
+    desc_ready_percent = 100;
+    drain();
+    $display("cases: flush behind %0d queued stripes, busy until its last beat", QUEUE_BURST);
+  endtask
+
+  task automatic send_queue_cases();
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    queue_status_cases();
+    walk_steal_cases();
+    queued_flush_cases();
+    check_counters("send queue cases");
+  endtask
+
   // Requests that meet
   task automatic test_cases();
     int first;
@@ -2559,8 +3383,11 @@
 
     row_read_cases();
     flush_behind_stall_cases();
+    frozen_flush_cases();
+    flush_in_run_cases();
     ageing_full_set_cases();
     meet_cases();
+    send_queue_cases();
 
     // APB during a core reset: error, read 0, write lost
     apb_write(ADDR_SCRATCH, 32'h5A5A0001);
@@ -2909,6 +3736,36 @@
     set_age_period('h400);
   endtask
 
+  // A core reset with stripes queued and a descriptor half sent, desc_ready
+  // high throughout. Nothing more comes out, STATUS reads 0, and the traffic
+  // that follows is checked as usual.
+  task automatic reset_with_queued_stripes();
+    longint beats_before;
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    drain();
+    cpl_hold = 1;
+    desc_manual = 1;
+    desc_ready = 0;
+    queue_burst(16'h2C00, 3, 0);
+    wait_events_taken(2000);
+    wait_cycles(40);
+    let_beats(7);
+    beats_before = desc_beats;
+    desc_ready = 1;
+    core_reset();
+    wait_cycles(200);
+    if (desc_beats != beats_before)
+      fail($sformatf("%0d descriptor beats after a core reset with stripes queued", desc_beats - beats_before));
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset with stripes queued");
+    desc_manual = 0;
+    cpl_hold = 0;
+    set_profile(5, 70, 85, 8, 40, 5, 0);
+    run_traffic(800);
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    drain();
+    check_counters("after a core reset with stripes queued");
+  endtask
+
   task automatic test_resets();
     bit [31:0] rdata;
     bit slverr;
@@ -2999,6 +3856,7 @@
     end
 
     ageing_across_reset();
+    reset_with_queued_stripes();
 
     // Each reset again in mid-traffic, then normal operation
     set_profile(0, 100, 100, 8, 40, 0, 0);
--- a/tb/flc_ref_model.sv
+++ b/tb/flc_ref_model.sv
@@ -539,6 +539,20 @@
       return text;
     endfunction
 
+    // A stripe that the design answered while the model dropped its
+    // completion. Once the bench has reported that, the stripe leaves the
+    // table, and the completion and its notices count as the design's, so
+    // that the run goes on in step.
+    function void forget(bit [7:0] tag, int count);
+      if (in_flight(tag)) begin
+        last_generation[tag[5:0]] = tag[7:6];
+        inflight[tag[5:0]] = null;
+        inflight_count--;
+      end
+      cpl_dropped--;
+      notices += count;
+    endfunction
+
     // A tag that is certain to be out of flight for a while
     function bit entry_used(bit [5:0] index);
       return index < ENTRIES;
