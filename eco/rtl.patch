--- a/rtl/flc_directory.sv
+++ b/rtl/flc_directory.sv
@@ -5,6 +5,10 @@
 // whose result is written back to the directory and the bucket store in the
 // next even slot. An event of the same key as the event directly ahead enters
 // in any slot and reads nothing, because its row and count are forwarded.
+// Release 1.1: an event may enter behind another key of its set. Stage 2 then
+// takes the ways that the events ahead hold from stages 4 and 5 (the way
+// bypass), and an event that would evict while such a way is held waits in
+// stage 2 for one slot.
 module flc_directory
   import flc_pkg::*;
 (
@@ -132,6 +136,8 @@
 
   logic    freeze;
   logic    slot_odd;
+  logic    hold2;
+  logic    hold2_early;
   logic    produce5;
   lookup_t s2;
   work_t   s3;
@@ -185,33 +191,34 @@
   assign op_set = flush_request ? flush_pick_set : age_pick_set;
 
   // Stage 1: admission
-  // A read entry needs an odd slot, an empty stage 2 and no other key of its
-  // set at stages 3 and 4, whose results would not reach it in time. Results
-  // from stage 5 reach it through the pending result.
+  // A read entry needs an odd slot and an empty stage 2. Another key of its
+  // set may be at stages 3 and 4: when the entry reaches stage 2 they are at
+  // stages 4 and 5, and the way bypass takes the ways that they hold. Results
+  // from stage 5 reach it through the pending result. An ageing or flush
+  // operation still waits while any key of its set is at stages 3 and 4. No
+  // event of the same key enters directly behind an event that stage 2 may
+  // keep for a slot.
   logic       forward_ok;
   logic       read_ok;
   logic       op_ok;
   logic       event_enter;
   logic       op_enter;
-  logic       key_conflict;
   logic       set_conflict;
   logic [SEQ_W-1:0] last_seq;
 
   always_comb begin
-    key_conflict = 1'b0;
     set_conflict = 1'b0;
     if (s3.valid & ~s3.noop) begin
-      key_conflict = key_conflict | (set_of(s3.key) == set_of(ev_key)) & (s3.key != ev_key);
       set_conflict = set_conflict | (set_of(s3.key) == op_set);
     end
     if (s4.valid & ~s4.noop) begin
-      key_conflict = key_conflict | (set_of(s4.key) == set_of(ev_key)) & (s4.key != ev_key);
       set_conflict = set_conflict | (set_of(s4.key) == op_set);
     end
   end
 
-  assign forward_ok = s2.valid & (s2.key == ev_key) & ((s2.op == OP_DIRTY) | ((s2.op == OP_INVAL) & ev_inval));
-  assign read_ok = slot_odd & ~s2.valid & ~key_conflict;
+  assign forward_ok = s2.valid & (s2.key == ev_key) & ((s2.op == OP_DIRTY) | ((s2.op == OP_INVAL) & ev_inval))
+                    & ~hold2_early;
+  assign read_ok = slot_odd & ~s2.valid;
   assign op_ok = slot_odd & ~s2.valid & ~set_conflict;
   assign event_enter = ev_valid & ~freeze & ~op_request & ~mbist_active & (forward_ok | read_ok);
   assign op_enter = op_request & ~freeze & op_ok;
@@ -230,9 +237,11 @@
       s2 <= '0;
       last_seq <= '1;
     end else if (!freeze) begin
-      s2.valid <= event_enter | op_enter;
-      s2.absorb <= enter_absorb;
-      s2.written <= set_valid[enter_set];
+      // A kept event takes its set from the pending result once the events
+      // ahead of it have left stage 5.
+      s2.valid <= event_enter | op_enter | hold2;
+      s2.absorb <= hold2 | enter_absorb;
+      s2.written <= hold2 ? s2.written : set_valid[enter_set];
       if (event_enter) begin
         s2.op <= ev_inval ? OP_INVAL : OP_DIRTY;
         s2.key <= ev_key;
@@ -297,6 +306,28 @@
 
   assign set2 = set_of(s2.key);
 
+  // Way bypass
+  // An event of another key of this set at stage 4 or 5 holds its way: the
+  // way is neither a hit nor free here, whatever the row read shows. Stage 3
+  // holds no other key of the set, because a read entry follows an empty
+  // stage 2, and an operation never follows a key of its set this closely.
+  logic            bypass4;
+  logic            bypass5;
+  logic [WAYS-1:0] way_held;
+
+  assign bypass4 = s4.valid & ~s4.noop & (set_of(s4.key) == set2) & (s4.key != s2.key);
+  assign bypass5 = s5.valid & ~s5.noop & (set_of(s5.key) == set2) & (s5.key != s2.key);
+
+  always_comb begin
+    way_held = '0;
+    if (bypass4) begin
+      way_held[s4.way] = 1'b1;
+    end
+    if (bypass5) begin
+      way_held[s5.way] = 1'b1;
+    end
+  end
+
   // The pending result is newer than the SRAM, and the valid flag of a set
   // masks the random contents of a row that was never written. The way
   // flags are found for both sources side by side and chosen late.
@@ -333,8 +364,8 @@
   end
 
   always_comb begin
-    way_hit = s2.absorb ? result_hit : read_hit;
-    way_free = s2.absorb ? ~result_used : ~read_used;
+    way_hit = (s2.absorb ? result_hit : read_hit) & ~way_held;
+    way_free = (s2.absorb ? ~result_used : ~read_used) & ~way_held;
     way_due = s2.absorb ? result_due : read_due;
     for (int w = 0; w < WAYS; w++) begin
       fields[w] = base2[w*WAY_BITS +: WAY_BITS];
@@ -436,11 +467,25 @@
     end
   end
 
+  // Stage 2 keeps an event that would evict while the bypass holds a way of
+  // its set, since that way may be freed by the event that holds it. It keeps
+  // it for one slot, so the event leaves stage 2 in an even cycle as always;
+  // an event of a new key is in stage 2 in an odd cycle only while kept. By
+  // then the events ahead have left stage 5 and their result is absorbed. No
+  // event enters behind a kept event.
+  assign hold2_early = s2.valid & is_event(s2.op) & ~s2.forward & (slot_odd | bypass4 | bypass5);
+  assign hold2 = s2.valid & is_event(s2.op) & ~s2.forward
+               & (slot_odd | (~(join3 | join4 | join5) & (s2.op == OP_DIRTY) & ~|way_hit & ~|way_free
+                              & (bypass4 | bypass5)));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       s3 <= '0;
     end else if (!freeze) begin
       s3 <= choice;
+      if (hold2) begin
+        s3.valid <= 1'b0;
+      end
     end
   end
 
