--- a/tb/flc_tb.sv
+++ b/tb/flc_tb.sv
@@ -271,6 +271,7 @@
   int cpl_stale_percent = 0;
   bit cpl_hold = 0;
   bit cpl_auto = 1;
+  bit cpl_in_order = 0;
   bit [31:0] cpl_direct[$];
   bit [31:0] cpl_queue[$];
   longint cpl_due[$];
@@ -298,7 +299,7 @@
       int pick;
       pick = -1;
       for (int i = 0; i < cpl_queue.size(); i++) begin
-        if (cpl_due[i] <= cycle && (pick < 0 || chance(30)))
+        if (cpl_due[i] <= cycle && (pick < 0 || (!cpl_in_order && chance(30))))
           pick = i;
       end
       if (pick >= 0) begin
@@ -388,6 +389,7 @@
   longint measure_first = 0;
   longint measure_last = 0;
   longint measure_count = 0;
+  longint measure_cycles[$];
 
   function automatic void judge_unknown(string name, logic value);
     if ($isunknown(value))
@@ -484,6 +486,7 @@
             measure_first = cycle;
           measure_last = cycle;
           measure_count++;
+          measure_cycles.push_back(cycle);
         end
       end
 
@@ -1142,6 +1145,7 @@
       @(negedge core_clk);
     measuring = 1;
     measure_count = 0;
+    measure_cycles.delete();
     wait_events_taken();
     measuring = 0;
     cycles = measure_last - measure_first;
@@ -1183,10 +1187,11 @@
   // Runs of one key in turn with another key, of its own set or of another
   // set. The other key gets a head start of half a bucket, so the two fill
   // 16 events apart and neither fill waits for the descriptor ahead of it.
-  // The window starts at the first event of a run and spans whole runs and
-  // whole fill periods of both keys.
-  localparam int RUN_SKIP = 48;
-  localparam int RUN_EVENTS = 384;
+  // The window is the second half of the stream. It starts at the first
+  // event of a run, and each of its halves spans whole runs and whole fill
+  // periods of both keys (96 events for runs of 3).
+  localparam int RUN_SKIP = 12288;
+  localparam int RUN_EVENTS = 12288;
   localparam int RUN_HEAD_START = 8;
 
   function automatic bit [15:0] run_key(bit same_set, int index);
@@ -1196,11 +1201,12 @@
   // Sends a run of events of distinct pages to each key in turn, after a
   // lead-in to the last key, and measures from the acceptance after the
   // skipped ones over the given number of intervals. Returns the cycles of
-  // the window, and the descriptors and insertions from the lead-in until
-  // the pipeline is empty. An insertion is an accepted dirty event that is
-  // not absorbed as a repeat.
+  // the window and of its first half, and the descriptors and insertions
+  // from the lead-in until the pipeline is empty. An insertion is an
+  // accepted dirty event that is not absorbed as a repeat.
   task automatic measure_turns(string name, bit [15:0] keys[$], int run, int lead_in, int skip, int intervals,
-                               output longint cycles, output int stripes, output longint insertions);
+                               output longint cycles, output longint half_cycles, output int stripes,
+                               output longint insertions);
     int sent[$];
     int first_descriptor;
     int last;
@@ -1228,11 +1234,15 @@
       @(negedge core_clk);
     measuring = 1;
     measure_count = 0;
-    wait_events_taken();
+    measure_cycles.delete();
+    wait_events_taken(4 * intervals + 20000);
     measuring = 0;
     cycles = measure_last - measure_first;
+    half_cycles = 0;
     if (measure_count != intervals + 1)
       fail($sformatf("%s measured %0d events", name, measure_count));
+    else
+      half_cycles = measure_cycles[intervals / 2] - measure_first;
 
     // Stripes against insertions. The intake holds at most 16 events, and a
     // pipeline that holds keys of one set takes about 4 cycles an event, so
@@ -1248,6 +1258,40 @@
       fail($sformatf("%s: %0d stripes for %0d insertions, more than one per 16", name, stripes, insertions));
   endtask
 
+  // Same bucket: event i is a dirty event of one key with page i mod 1024,
+  // so each bucket fills with 16 pages and every in-flight entry is reused
+  // many times. Every completion is offered from the cycle after the last
+  // beat of its descriptor, in descriptor order, and held until taken. The
+  // rate is that of the second half, from the acceptance of event 12000.
+  localparam int SAME_EVENTS = 24000;
+  localparam bit [15:0] SAME_KEY = 16'h3A5C;
+
+  task automatic measure_same_bucket(output real rate);
+    int first;
+    set_profile(0, 100, 100, 0, 0, 0, 0);
+    cpl_in_order = 1;
+    measuring = 1;
+    measure_count = 0;
+    measure_cycles.delete();
+    for (int i = 0; i < SAME_EVENTS; i++)
+      dirty_queue.push_back({16'h0, SAME_KEY, 10'(i % 1024), 22'(random32())});
+    wait_events_taken(4 * SAME_EVENTS);
+    measuring = 0;
+    rate = 0.0;
+    if (measure_count != SAME_EVENTS) begin
+      fail($sformatf("same-bucket stream took %0d of %0d events", measure_count, SAME_EVENTS));
+      return;
+    end
+
+    first = SAME_EVENTS / 2;
+    rate = real'(measure_last - measure_cycles[first]) / real'(SAME_EVENTS - 1 - first);
+    $display("workload: same bucket, events %0d to %0d accepted in cycles %0d to %0d", first, SAME_EVENTS - 1,
+             measure_cycles[first], measure_last);
+    if (measure_last - measure_cycles[first] > SAME_EVENTS - 1 - first)
+      fail($sformatf("same bucket: %0.3f cycles per event over events %0d to %0d, above 1", rate, first,
+                     SAME_EVENTS - 1));
+  endtask
+
   // Workload
   task automatic test_workload();
     longint events_before;
@@ -1259,6 +1303,7 @@
     real cross_rate;
     real rate;
     longint cycles;
+    longint half_cycles;
     longint count;
     bit [15:0] keys[$];
     int periods;
@@ -1268,23 +1313,17 @@
     string name;
     start();
 
-    // Same bucket
+    // Same bucket, with ageing off
+    set_ctrl(0, 0);
     $display("FIGURE same_bucket_start_ns %0.1f", $realtime);
-    measuring = 1;
-    measure_count = 0;
-    for (int group = 0; group < 64; group++)
-      fill_stripe(16'h3A5C, group * 16);
-    wait_events_taken();
-    measuring = 0;
+    measure_same_bucket(same_rate);
     $display("FIGURE same_bucket_end_ns %0.1f", $realtime);
-    same_rate = real'(measure_last - measure_first) / real'(measure_count - 1);
     $display("FIGURE same_bucket_cycles_per_event %0.3f", same_rate);
-    if (measure_count != 1024)
-      fail($sformatf("same-bucket measure took %0d events", measure_count));
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    cpl_in_order = 0;
 
     // Across buckets: sign-off judges the worst pattern, and each must take
     // one event per two cycles
-    set_ctrl(0, 0);
     cross_rate = 0.0;
     for (int pattern = 0; pattern < CROSS_PATTERNS; pattern++) begin
       measure_cross(pattern, cycles, count);
@@ -1307,7 +1346,7 @@
       if (periods < BURST_PERIODS)
         periods = BURST_PERIODS;
       count = 16 * keys.size() * periods;
-      measure_turns(burst_name(pattern), keys, 1, 0, CROSS_SKIP, count, cycles, stripes, insertions);
+      measure_turns(burst_name(pattern), keys, 1, 0, CROSS_SKIP, count, cycles, half_cycles, stripes, insertions);
       rate = real'(cycles) / real'(count);
       $display("FIGURE cross_bucket_%s_cycles_per_event %0.3f", burst_name(pattern), rate);
       if (cycles > 2 * count)
@@ -1323,7 +1362,10 @@
     // the open bucket take r + 1 cycles. Sign-off judges these rates as
     // goals, and a miss does not fail the run, because a failing workload run
     // gives sign-off none of its figures, the power window included. The
-    // across-bucket rates and the stripe count still fail here.
+    // across-bucket rates and the stripe count still fail here. Each
+    // completion is offered from the cycle after its last beat.
+    set_profile(0, 100, 100, 0, 0, 0, 0);
+    cpl_in_order = 1;
     for (int run = 2; run <= 4; run++) begin
       for (int same_set = 1; same_set >= 0; same_set--) begin
         if (same_set)
@@ -1332,14 +1374,23 @@
           name = $sformatf("run_%0d_other_set", run);
         keys = '{run_key(same_set, 0), run_key(same_set, 1)};
         runs = RUN_EVENTS / run;
-        measure_turns(name, keys, run, RUN_HEAD_START, RUN_SKIP, RUN_EVENTS, cycles, stripes, insertions);
+        measure_turns(name, keys, run, RUN_HEAD_START, RUN_SKIP, RUN_EVENTS, cycles, half_cycles, stripes,
+                      insertions);
         rate = real'(cycles) / real'(runs);
         $display("FIGURE %s_cycles_per_run %0.3f", name, rate);
+
+        // Settled when both quarters of the window give the same rate
+        $display("workload: %s takes %0.3f and %0.3f cycles per run over the last two quarters", name,
+                 real'(half_cycles) / real'(runs / 2), real'(cycles - half_cycles) / real'(runs / 2));
+        if (half_cycles != cycles - half_cycles)
+          $display("workload: %s has not settled", name);
         if (cycles > (run + 1) * runs)
           $display("workload: %s takes %0.3f cycles per run, above %0d", name, rate, run + 1);
         flush_and_wait();
       end
     end
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    cpl_in_order = 0;
     set_ctrl(1, 0);
 
     // Busy phase for power: ramp, stress window, then the queued events
@@ -1963,16 +2014,18 @@
     return $sformatf("%0d events of other sets", separation - 1);
   endfunction
 
-  // Until the events are taken, 24 cycles have passed and no descriptor has
-  // been offered for 12 cycles, so that the pipeline is empty and every
-  // bucket that the events issued has left
+  // Until the events are taken, 32 cycles have passed and for 12 cycles no
+  // descriptor has been offered and no notice has been due, so that the
+  // pipeline is empty and every bucket that the events issued has left. A
+  // bucket may wait for the entry that the last notice of a completion let
+  // go just before the call frees, so the window also waits for notices.
   task automatic meet_quiet();
     int idle;
     wait_events_taken();
     idle = 0;
-    for (int waited = 0; (waited < 24 || idle < 12) && waited < 2000; waited++) begin
+    for (int waited = 0; (waited < 32 || idle < 12) && waited < 2000; waited++) begin
       @(negedge core_clk);
-      idle = desc_valid ? 0 : idle + 1;
+      idle = desc_valid || model.notices_pending() ? 0 : idle + 1;
     end
   endtask
 
@@ -3310,6 +3363,7 @@
     int marker;
     longint dropped;
     bit forgotten;
+    int answered;
     drain();
     cpl_hold = 1;
     desc_manual = 1;
@@ -3372,6 +3426,7 @@
     // Completions in and after the last beat's cycle
     for (int offset = 0; offset <= 1; offset++) begin
       marker = notice_log.size();
+      dropped = model.cpl_dropped;
       let_beats(4);
       tag = beats[0][23:16];
       complete_around_last_beat(tag, offset);
@@ -3379,6 +3434,17 @@
       if (notice_log.size() > marker && notice_log[marker][58:51] != tag)
         fail($sformatf("completion %02h taken %0d cycles after the last beat gave notices of tag %02h", tag, offset,
                        notice_log[marker][58:51]));
+
+      // Every notice of the stripe, and no drop
+      answered = 0;
+      for (int i = marker; i < notice_log.size(); i++) begin
+        if (notice_log[i][58:51] == tag)
+          answered++;
+      end
+      if (answered != 16)
+        fail($sformatf("completion %02h taken %0d cycles after the last beat gave %0d of its 16 notices", tag, offset,
+                       answered));
+      apb_expect(ADDR_CPL_DROPPED, dropped, $sformatf("completion taken %0d cycles after the last beat", offset));
     end
     apb_read(ADDR_STATUS, status);
     if (status[6:0] != QUEUE_BURST - 6)
@@ -4788,6 +4854,171 @@
     end
   endtask
 
+  // Repeats of completions that were accepted and whose stripes have not
+  // been released, one while its stripe is the walk and one while it waits
+  // as the next walk. Notices are held at first, so the first walk cannot
+  // end before its repeat arrives. Both repeats must be dropped, and the
+  // stripes answered in the order their completions were accepted.
+  task automatic replay_repeat_claimed();
+    bit [7:0] tags[3];
+    int first;
+    int marker;
+    longint dropped;
+    $display("replay: repeats of completions being answered");
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    drain();
+    cpl_auto = 0;
+    first = descriptor_log.size();
+    foreach (tags[i])
+      fill_stripe(16'h1B00 + 16'(i), 0);
+    wait_descriptors(first + 3);
+    foreach (tags[i])
+      tags[i] = descriptor_log[first + i].tag;
+
+    marker = notice_log.size();
+    dropped = model.cpl_dropped;
+    notice_manual = 1;
+    notice_ready = 0;
+    @(negedge core_clk);
+    foreach (tags[i]) begin
+      cpl_direct.push_back({23'h0, 1'b0, tags[i]});
+      if (i < 2)
+        cpl_direct.push_back({23'h0, 1'b0, tags[i]});
+    end
+    wait_cycles(40);
+    notice_manual = 0;
+    wait_completions_taken();
+    wait_notices(marker, 48, 500);
+    for (int i = 0; i < 48 && marker + i < notice_log.size(); i++) begin
+      if (notice_log[marker + i][58:51] != tags[i / 16]) begin
+        fail($sformatf("notice %0d after the completions carries tag %02h, expected %02h", i,
+                       notice_log[marker + i][58:51], tags[i / 16]));
+        break;
+      end
+    end
+    apb_expect(ADDR_CPL_DROPPED, model.cpl_dropped, "repeats of completions being answered");
+    if (model.cpl_dropped != dropped + 2)
+      fail($sformatf("CPL_DROPPED rose by %0d for two repeats of completions being answered",
+                     model.cpl_dropped - dropped));
+    cpl_auto = 1;
+    drain();
+  endtask
+
+  // A completion that comes before its stripe's last beat and whose check
+  // waits past that beat. A and B are in flight with their completions
+  // held, and C's last beat is held back. A's notices stall, so B waits as
+  // the next walk and C's completion waits in the check until well after
+  // C's last beat. It must still be dropped, and C's own completion after
+  // the last beat must be answered in full.
+  task automatic replay_early_waiting();
+    bit [7:0] tags[3];
+    int first;
+    int marker;
+    int answered[3];
+    longint dropped;
+    longint taken;
+    longint ended;
+    int waited;
+    bit forgotten;
+    $display("replay: early completion whose check waits past the last beat");
+    set_profile(0, 100, 100, 8, 24, 0, 0);
+    drain();
+    cpl_auto = 0;
+    first = descriptor_log.size();
+    fill_stripe(16'h1900, 0);
+    fill_stripe(16'h1901, 0);
+    wait_descriptors(first + 2);
+    tags[0] = descriptor_log[first].tag;
+    tags[1] = descriptor_log[first + 1].tag;
+
+    // C up to its last beat
+    desc_manual = 1;
+    desc_ready = 0;
+    fill_stripe(16'h1902, 0);
+    waited = 0;
+    while (!desc_valid && waited < 2000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    let_beats(4);
+    tags[2] = beats[0][23:16];
+
+    // A stalls at the notice port, B waits as the next walk
+    marker = notice_log.size();
+    dropped = model.cpl_dropped;
+    notice_manual = 1;
+    notice_ready = 0;
+    @(negedge core_clk);
+    cpl_direct.push_back({23'h0, 1'b0, tags[0]});
+    cpl_direct.push_back({23'h0, 1'b0, tags[1]});
+    wait_completions_taken();
+
+    // C's completion, then its last beat
+    cpl_direct.push_back({23'h0, 1'b0, tags[2]});
+    wait_completions_taken();
+    taken = cpl_cycle;
+    let_beats(1);
+    wait_cycles(6);
+    if (cpl_ready !== 0)
+      fail($sformatf("completion %02h is no longer in the check %0d cycles after the last beat", tags[2],
+                     cycle - desc_last_cycle));
+
+    // Notices go, and the check ends once B becomes the walk
+    notice_manual = 0;
+    waited = 0;
+    while (cpl_ready !== 1 && waited < 500) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    ended = cycle;
+    $display("replay: completion %02h taken in cycle %0d, last beat in cycle %0d, cpl_ready back in cycle %0d",
+             tags[2], taken, desc_last_cycle, ended);
+    if (taken >= desc_last_cycle || ended <= desc_last_cycle + 2)
+      fail($sformatf("completion %02h taken in cycle %0d and checked by cycle %0d, last beat in cycle %0d", tags[2],
+                     taken, ended, desc_last_cycle));
+
+    // A and B in full, nothing for C
+    wait_notices(marker, 32, 500);
+    wait_cycles(40);
+    answered = '{default: 0};
+    for (int i = marker; i < notice_log.size(); i++) begin
+      foreach (tags[t])
+        if (notice_log[i][58:51] == tags[t])
+          answered[t]++;
+    end
+    if (answered[0] != 16 || answered[1] != 16)
+      fail($sformatf("stripes %02h and %02h gave %0d and %0d of their 16 notices", tags[0], tags[1], answered[0],
+                     answered[1]));
+    forgotten = answered[2] > 0;
+    if (forgotten) begin
+      fail($sformatf("completion %02h taken %0d cycles before the last beat and checked after it gave %0d notices",
+                     tags[2], desc_last_cycle - taken, answered[2]));
+      model.forget(tags[2], answered[2]);
+    end
+    apb_expect(ADDR_CPL_DROPPED, model.cpl_dropped, "early completion checked after the last beat");
+    if (model.cpl_dropped != dropped + 1)
+      fail($sformatf("CPL_DROPPED rose by %0d for one early completion", model.cpl_dropped - dropped));
+
+    // C's own completion
+    if (!forgotten) begin
+      marker = notice_log.size();
+      cpl_direct.push_back({23'h0, 1'b0, tags[2]});
+      wait_completions_taken();
+      wait_notices(marker, 16, 500);
+      answered[2] = 0;
+      for (int i = marker; i < notice_log.size(); i++) begin
+        if (notice_log[i][58:51] == tags[2])
+          answered[2]++;
+      end
+      if (answered[2] != 16)
+        fail($sformatf("completion %02h after the last beat gave %0d of its 16 notices", tags[2], answered[2]));
+      apb_expect(ADDR_CPL_DROPPED, dropped + 1, "completion after the last beat");
+    end
+    desc_manual = 0;
+    cpl_auto = 1;
+    drain();
+  endtask
+
   task automatic test_replay(string scenario);
     start();
     set_ctrl(0, 0);
@@ -4801,6 +5032,10 @@
       replay_waiting_notice();
     if (scenario == "" || scenario == "every_entry")
       replay_every_entry();
+    if (scenario == "" || scenario == "repeat_claimed")
+      replay_repeat_claimed();
+    if (scenario == "" || scenario == "early_waiting")
+      replay_early_waiting();
     drain();
     check_counters("replay");
   endtask
--- a/tb/flc_ref_model.sv
+++ b/tb/flc_ref_model.sv
@@ -138,6 +138,11 @@
     bit [7:0] active_tag;
     int notice_index;
 
+    // Completions accepted behind it, in order
+    stripe waiting[$];
+    bit waiting_failed[$];
+    bit [7:0] waiting_tag[$];
+
     // Configuration as written over APB
     bit age_enable;
     int age_period;
@@ -172,6 +177,9 @@
       end
       inflight_count = 0;
       active = null;
+      waiting.delete();
+      waiting_failed.delete();
+      waiting_tag.delete();
       age_enable = 1;
       age_period = 'h400;
       age_config_cycle = 0;
@@ -407,16 +415,30 @@
       return inflight[tag[5:0]] != null && inflight[tag[5:0]].tag == tag;
     endfunction
 
+    // True when a completion with this tag was accepted and its last notice has not transferred
+    function bit claimed(bit [7:0] tag);
+      if (active != null && active_tag == tag)
+        return 1;
+      foreach (waiting_tag[i]) begin
+        if (waiting_tag[i] == tag)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    // Accepted completions queue behind the one being answered
     function string completion(bit [31:0] data);
-      if (active != null)
-        return $sformatf("completion %08h accepted before the last notice of tag %02h", data, active_tag);
-      if (in_flight(data[7:0])) begin
+      if (!in_flight(data[7:0]) || claimed(data[7:0])) begin
+        cpl_dropped++;
+      end else if (active == null) begin
         active = inflight[data[5:0]];
         active_failed = data[8];
         active_tag = data[7:0];
         notice_index = 0;
       end else begin
-        cpl_dropped++;
+        waiting.push_back(inflight[data[5:0]]);
+        waiting_failed.push_back(data[8]);
+        waiting_tag.push_back(data[7:0]);
       end
       return "";
     endfunction
@@ -476,6 +498,12 @@
         inflight[active_tag[5:0]] = null;
         inflight_count--;
         active = null;
+        if (waiting.size() > 0) begin
+          active = waiting.pop_front();
+          active_failed = waiting_failed.pop_front();
+          active_tag = waiting_tag.pop_front();
+          notice_index = 0;
+        end
       end
       if (data[47:0] != {key, record})
         return $sformatf("notice %0d of tag %02h carries %012h, expected %04h%08h", notice_index - 1, tag, data[47:0], key, record);
