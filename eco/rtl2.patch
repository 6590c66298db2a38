diff -ruN a/rtl/flc.sv b/rtl/flc.sv
--- a/rtl/flc.sv	2026-12-24 09:28:46.846221763 +0000
+++ b/rtl/flc.sv	2026-12-24 16:14:47.994765130 +0000
@@ -287,8 +287,21 @@
   logic [ROW_W-1:0]        snap_records;
   logic [SEQ_W-1:0]        snap_seq;
   logic                    stripe_sent;
+  logic [5:0]              send_entry;
+  logic                    send_start;
+  logic                    send_reread;
+  logic                    send_hold;
+  logic                    send_done;
+  logic [5:0]              send_done_entry;
+  logic                    send_read;
+  logic                    row_taken;
+  logic [KEY_W-1:0]        send_key;
+  logic [COUNT_W-1:0]      send_count;
+  logic [ROW_W-1:0]        row_data;
 
-  flc_stripe_issue u_stripe_issue (
+  flc_stripe_issue #(
+    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
+  ) u_stripe_issue (
     .clk          (core_clk),
     .rst          (rst),
     .capture      (snap_capture),
@@ -309,6 +322,17 @@
     .snap_count   (snap_count),
     .snap_records (snap_records),
     .snap_seq     (snap_seq),
+    .send_entry   (send_entry),
+    .send_start   (send_start),
+    .send_reread  (send_reread),
+    .send_hold    (send_hold),
+    .send_done    (send_done),
+    .send_done_entry (send_done_entry),
+    .send_read    (send_read),
+    .row_taken    (row_taken),
+    .send_key     (send_key),
+    .send_count   (send_count),
+    .row_data     (row_data),
     .desc_valid   (desc_valid),
     .desc_ready   (desc_ready),
     .desc_data    (desc_data),
@@ -348,6 +372,17 @@
     .snap_records   (snap_records),
     .snap_seq       (snap_seq),
     .inflight_count (inflight_count),
+    .send_entry     (send_entry),
+    .send_start     (send_start),
+    .send_reread    (send_reread),
+    .send_hold      (send_hold),
+    .send_done      (send_done),
+    .send_done_entry (send_done_entry),
+    .send_read      (send_read),
+    .row_taken      (row_taken),
+    .send_key       (send_key),
+    .send_count     (send_count),
+    .row_data       (row_data),
     .cpl_valid      (cpl_valid),
     .cpl_ready      (cpl_ready),
     .cpl_data       (cpl_data),
diff -ruN a/rtl/flc_directory.sv b/rtl/flc_directory.sv
--- a/rtl/flc_directory.sv	2026-12-24 16:14:47.799318942 +0000
+++ b/rtl/flc_directory.sv	2026-12-24 16:14:56.354046696 +0000
@@ -1,14 +1,21 @@
 // Bucket directory and the control of the bucket pipeline. An event or an ageing
-// or flush operation reads its set in an odd slot (stage 1), chooses its way in
-// stage 2 from the read data with forwarding from the pending result and from
-// the events ahead of it, and carries that choice down to the insert stage,
-// whose result is written back to the directory and the bucket store in the
-// next even slot. An event of the same key as the event directly ahead enters
-// in any slot and reads nothing, because its row and count are forwarded.
+// or flush operation reads its set (stage 1), chooses its way in stage 2 from
+// the read data with forwarding from the pending result and from the events
+// ahead of it, and carries that choice down to the insert stage, whose result
+// is written back to the directory and the bucket store in a cycle in which
+// neither memory is read. An event of the same key as the event directly ahead
+// enters in any cycle and reads nothing, because its row and count are
+// forwarded.
 // Release 1.1: an event may enter behind another key of its set. Stage 2 then
 // takes the ways that the events ahead hold from stages 4 and 5 (the way
 // bypass), and an event that would evict while such a way is held waits in
-// stage 2 for one slot.
+// stage 2 for one slot of two cycles.
+// Release 1.2: an event of the same key may enter behind an event that stage 2
+// may keep. If stage 2 keeps it, the follower waits in the follower register
+// and enters stage 2 when the kept event leaves. A read entry no longer waits
+// for an odd cycle: the pending result is written in the first cycle without a
+// read, and a read entry waits only in the cycle in which the pending result
+// has to be written.
 module flc_directory
   import flc_pkg::*;
 (
@@ -135,9 +142,8 @@
   endfunction
 
   logic    freeze;
-  logic    slot_odd;
+  logic    keep_more;
   logic    hold2;
-  logic    hold2_early;
   logic    produce5;
   lookup_t s2;
   work_t   s3;
@@ -147,6 +153,8 @@
   // Pending result, the newest copy of its set and of its bucket row
   logic                 result_valid;
   logic                 result_pending;
+  logic                 result_waited;
+  logic                 write_due;
   logic                 result_fresh;
   logic [SET_W-1:0]     result_set;
   logic [WAY_W-1:0]     result_way;
@@ -160,12 +168,12 @@
   logic [SETS-1:0]      set_current;
   logic [STAMP_W-1:0]   epoch;
 
-  // Slot parity
+  // Second cycle of a kept event in stage 2
   always_ff @(posedge clk) begin
     if (rst) begin
-      slot_odd <= 1'b1;
+      keep_more <= 1'b0;
     end else if (!freeze) begin
-      slot_odd <= ~slot_odd;
+      keep_more <= hold2 & ~keep_more;
     end
   end
 
@@ -191,13 +199,15 @@
   assign op_set = flush_request ? flush_pick_set : age_pick_set;
 
   // Stage 1: admission
-  // A read entry needs an odd slot and an empty stage 2. Another key of its
+  // A read entry needs an empty stage 2, and waits in the one cycle in which
+  // the pending result must be written (write_due). Another key of its
   // set may be at stages 3 and 4: when the entry reaches stage 2 they are at
   // stages 4 and 5, and the way bypass takes the ways that they hold. Results
   // from stage 5 reach it through the pending result. An ageing or flush
-  // operation still waits while any key of its set is at stages 3 and 4. No
+  // operation still waits while any key of its set is at stages 3 and 4. An
   // event of the same key enters directly behind an event that stage 2 may
-  // keep for a slot.
+  // keep for two cycles (keep_more), and waits in the follower register if it is kept.
+  logic       follower_valid;
   logic       forward_ok;
   logic       read_ok;
   logic       op_ok;
@@ -216,11 +226,10 @@
     end
   end
 
-  assign forward_ok = s2.valid & (s2.key == ev_key) & ((s2.op == OP_DIRTY) | ((s2.op == OP_INVAL) & ev_inval))
-                    & ~hold2_early;
-  assign read_ok = slot_odd & ~s2.valid;
-  assign op_ok = slot_odd & ~s2.valid & ~set_conflict;
-  assign event_enter = ev_valid & ~freeze & ~op_request & ~mbist_active & (forward_ok | read_ok);
+  assign forward_ok = s2.valid & (s2.key == ev_key) & ((s2.op == OP_DIRTY) | ((s2.op == OP_INVAL) & ev_inval));
+  assign read_ok = ~s2.valid & ~write_due;
+  assign op_ok = ~s2.valid & ~write_due & ~follower_valid & ~set_conflict;
+  assign event_enter = ev_valid & ~freeze & ~op_request & ~mbist_active & ~follower_valid & (forward_ok | read_ok);
   assign op_enter = op_request & ~freeze & op_ok;
   assign ev_ready = event_enter;
 
@@ -232,42 +241,82 @@
   assign enter_set = op_enter ? op_set : set_of(ev_key);
   assign enter_absorb = produce5 ? (set_of(s5.key) == enter_set) : (result_valid & (result_set == enter_set));
 
+  // Follower register
+  // It holds an event of the kept event's key, so it needs no key of its own.
+  logic                follower_inval;
+  logic [RECORD_W-1:0] follower_record;
+  logic [SEQ_W-1:0]    follower_seq;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      follower_valid <= 1'b0;
+    end else if (!freeze) begin
+      follower_valid <= follower_valid ? hold2 : (event_enter & hold2);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!follower_valid) begin
+      follower_inval <= ev_inval;
+      follower_record <= ev_record;
+      follower_seq <= ev_seq;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       s2 <= '0;
       last_seq <= '1;
     end else if (!freeze) begin
       // A kept event takes its set from the pending result once the events
-      // ahead of it have left stage 5.
-      s2.valid <= event_enter | op_enter | hold2;
-      s2.absorb <= hold2 | enter_absorb;
-      s2.written <= hold2 ? s2.written : set_valid[enter_set];
+      // ahead of it have left stage 5, and so does its follower.
+      s2.valid <= event_enter | op_enter | hold2 | follower_valid;
+      s2.absorb <= hold2 | follower_valid | enter_absorb;
+      s2.written <= (hold2 | follower_valid) ? s2.written : set_valid[enter_set];
       if (event_enter) begin
-        s2.op <= ev_inval ? OP_INVAL : OP_DIRTY;
         s2.key <= ev_key;
-        s2.record <= ev_record;
-        s2.seq <= ev_seq;
-        s2.forward <= forward_ok;
         last_seq <= ev_seq;
-      end else if (op_enter) begin
-        s2.op <= op_kind;
-        s2.key <= {{(KEY_W-SET_W){1'b0}}, op_set};
-        s2.forward <= 1'b0;
-        s2.flush_way <= flush_way;
-        s2.snap_seq <= last_seq;
+      end
+      // A kept event keeps its fields, so an event of its key that enters
+      // in the same cycle goes to the follower register.
+      if (!hold2) begin
+        if (follower_valid) begin
+          s2.op <= follower_inval ? OP_INVAL : OP_DIRTY;
+          s2.record <= follower_record;
+          s2.seq <= follower_seq;
+          s2.forward <= 1'b1;
+        end else if (event_enter) begin
+          s2.op <= ev_inval ? OP_INVAL : OP_DIRTY;
+          s2.record <= ev_record;
+          s2.seq <= ev_seq;
+          s2.forward <= forward_ok;
+        end else if (op_enter) begin
+          s2.op <= op_kind;
+          s2.key <= {{(KEY_W-SET_W){1'b0}}, op_set};
+          s2.forward <= 1'b0;
+          s2.flush_way <= flush_way;
+          s2.snap_seq <= last_seq;
+        end
       end
     end
   end
 
   // Directory SRAM
-  // Reads come from stage 1 in odd slots and the pending result is written in
-  // even slots, so the two never meet.
+  // Reads go first. The pending result is written in the first cycle in which
+  // neither the directory nor the bucket store is read; it is the same write
+  // for both. A new-key entry needs an empty stage 2, and a row read comes two
+  // cycles after its entry, so a result that was held by a read in its first
+  // cycle finds no row read in its second, and the entry that could read the
+  // directory then waits (write_due). A result therefore never waits longer
+  // than one cycle, and the next result of another bucket comes two cycles
+  // after it at the earliest.
   logic                 dir_read;
   logic                 dir_write;
   logic [DIR_ROW_W-1:0] dir_rdata;
 
   assign dir_read = (event_enter & ~forward_ok) | op_enter;
-  assign dir_write = result_pending & ~slot_odd & ~freeze;
+  assign dir_write = result_pending & ~dir_read & ~row_read & ~freeze;
+  assign write_due = result_pending & result_waited;
 
   flc_sram_128x64 u_sram (
     .clk        (clk),
@@ -469,13 +518,11 @@
 
   // Stage 2 keeps an event that would evict while the bypass holds a way of
   // its set, since that way may be freed by the event that holds it. It keeps
-  // it for one slot, so the event leaves stage 2 in an even cycle as always;
-  // an event of a new key is in stage 2 in an odd cycle only while kept. By
-  // then the events ahead have left stage 5 and their result is absorbed. No
-  // event enters behind a kept event.
-  assign hold2_early = s2.valid & is_event(s2.op) & ~s2.forward & (slot_odd | bypass4 | bypass5);
+  // it for two cycles (keep_more marks the second). By then the events ahead
+  // have left stage 5 and their result is absorbed. An event of its key that
+  // entered behind it waits in the follower register.
   assign hold2 = s2.valid & is_event(s2.op) & ~s2.forward
-               & (slot_odd | (~(join3 | join4 | join5) & (s2.op == OP_DIRTY) & ~|way_hit & ~|way_free
+               & (keep_more | (~(join3 | join4 | join5) & (s2.op == OP_DIRTY) & ~|way_hit & ~|way_free
                               & (bypass4 | bypass5)));
 
   always_ff @(posedge clk) begin
@@ -489,7 +536,7 @@
     end
   end
 
-  // Stage 3: row read in an odd slot
+  // Stage 3: row read
   assign row_read = s3.valid & s3.read & ~freeze;
   assign row_read_id = {s3.way, set_of(s3.key)};
 
@@ -605,11 +652,14 @@
     end
   end
 
-  // Stage 6: write-back in the next even slot
+  // Stage 6: write-back in the first cycle without a read
+  // result_waited marks a pending result that was held by a read in a cycle
+  // without a freeze; it must be written in its next such cycle.
   always_ff @(posedge clk) begin
     if (rst | mbist_clear) begin
       result_valid <= 1'b0;
       result_pending <= 1'b0;
+      result_waited <= 1'b0;
       result_fresh <= 1'b0;
       result_set <= '0;
       result_way <= '0;
@@ -617,6 +667,9 @@
       result_count <= '0;
     end else begin
       result_fresh <= stage_valid;
+      if (!freeze) begin
+        result_waited <= result_pending & ~dir_write & ~stage_valid;
+      end
       if (stage_valid) begin
         result_valid <= 1'b1;
         result_pending <= 1'b1;
diff -ruN a/rtl/flc_inflight.sv b/rtl/flc_inflight.sv
--- a/rtl/flc_inflight.sv	2026-12-24 09:28:46.846424663 +0000
+++ b/rtl/flc_inflight.sv	2026-12-24 16:14:47.995941512 +0000
@@ -3,7 +3,9 @@
 // two 64x256 SRAMs. A new entry also takes the younger events of its key that passed before it began to
 // match, from a shadow of recent broadcasts that the applied sequence numbers retire. A completion
 // that names a stripe in flight reads the records back and sends one notice per record, whose action
-// follows the live record state, and also the broadcast, until the notice transfers.
+// follows the live record state, and also the broadcast, until the notice transfers. The stripe issue
+// reads a stripe's records back from the same SRAMs to send its descriptor. The SRAM port serves a
+// descriptor's read again first, then the snapshot write, then a descriptor's first read, then the walk.
 module flc_inflight
   import flc_pkg::*;
 #(
@@ -33,6 +35,19 @@
   input  logic [SEQ_W-1:0]        snap_seq,
   output logic [6:0]              inflight_count,
 
+  // Descriptor source
+  input  logic [5:0]              send_entry,
+  input  logic                    send_start,
+  input  logic                    send_reread,
+  input  logic                    send_hold,
+  input  logic                    send_done,
+  input  logic [5:0]              send_done_entry,
+  output logic                    send_read,
+  output logic                    row_taken,
+  output logic [KEY_W-1:0]        send_key,
+  output logic [COUNT_W-1:0]      send_count,
+  output logic [ROW_W-1:0]        row_data,
+
   // Completions and notices
   input  logic                    cpl_valid,
   output logic                    cpl_ready,
@@ -190,8 +205,8 @@
     end
   end
 
-  assign snap_ready = free_valid;
-  assign snap_fire = snap_valid & free_valid;
+  assign snap_ready = free_valid & ~send_reread;
+  assign snap_fire = snap_valid & snap_ready;
   assign free_tag = {entry_generation[free_entry], free_entry};
 
   always_comb begin
@@ -326,6 +341,36 @@
     );
   end
 
+  // Key and count of an entry, for a header or for a notice walk
+  // A walk starts only in a cycle that loads no header, so the two share one selection.
+  logic [ENTRY_W-1:0] lookup_entry;
+  logic [KEY_W-1:0]   lookup_key;
+  logic [COUNT_W-1:0] lookup_count;
+
+  assign lookup_entry = send_start ? send_entry : check_tag[ENTRY_W-1:0];
+  assign lookup_key = entry_key[lookup_entry];
+  assign lookup_count = entry_count[lookup_entry];
+  assign send_key = lookup_key;
+  assign send_count = lookup_count;
+
+  // Descriptors not yet sent
+  // A completion for a stripe whose last descriptor beat has not transferred is dropped.
+  logic [INFLIGHT_ENTRIES-1:0] entry_unsent;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      entry_unsent <= '0;
+    end else begin
+      for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
+        if (entry_reserve[e]) begin
+          entry_unsent[e] <= 1'b1;
+        end else if (send_done && send_done_entry == ENTRY_W'(e)) begin
+          entry_unsent[e] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Entries in use
   logic release_valid;
 
@@ -348,18 +393,41 @@
   assign cpl_fire = cpl_valid & cpl_ready;
 
   // Tag check
-  // The check waits while a snapshot writes the SRAMs, which it does for one cycle at most per stripe.
+  // The check waits while the SRAMs serve a snapshot or the stripe issue, which holds them for up to four
+  // cycles at a time while its beat registers have room.
+  logic               port_taken;
   logic [ENTRY_W-1:0] check_entry;
   logic               check_in_range;
   logic               check_hit;
   logic               check_go;
   logic               read_start;
 
+  assign port_taken = snap_fire | send_reread | send_start | send_hold;
   assign check_entry = check_tag[ENTRY_W-1:0];
   assign check_in_range = {1'b0, check_entry} < (ENTRY_W + 1)'(INFLIGHT_ENTRIES);
-  assign check_go = check_valid & ~snap_fire;
-  assign check_hit = check_in_range & entry_busy[check_entry] & entry_live[check_entry] &
+  assign check_go = check_valid & ~port_taken;
+  assign check_hit = check_in_range & entry_busy[check_entry] & entry_live[check_entry] & ~check_early &
+                     ~(entry_unsent[check_entry] & ~(send_done & (send_done_entry == check_entry))) &
                      (entry_generation[check_entry] == check_tag[STRIPE_TAG_W-1:ENTRY_W]);
+
+  // A completion may come with its stripe's last beat. One that came earlier stays too early, however long
+  // its check waits. send_done marks the last beat a cycle after its transfer.
+  logic check_first;
+  logic check_early;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      check_first <= 1'b0;
+      check_early <= 1'b0;
+    end else begin
+      check_first <= cpl_fire;
+      if (cpl_fire) begin
+        check_early <= 1'b0;
+      end else if (check_valid && !check_first && send_done && send_done_entry == check_entry) begin
+        check_early <= 1'b1;
+      end
+    end
+  end
   assign read_start = check_go & check_hit;
 
   always_ff @(posedge clk) begin
@@ -392,9 +460,16 @@
   logic               sram_ce;
   logic [5:0]         sram_addr;
   logic [ROW_W-1:0]   sram_rdata;
-
-  assign sram_ce = snap_fire | read_start;
-  assign sram_addr = snap_fire ? free_entry : check_entry;
+  logic               walk_reread;
+  logic               walk_entry_read;
+  logic [ENTRY_W-1:0] walk_entry;
+
+  assign send_read = send_reread | (send_start & ~snap_fire);
+  assign walk_entry_read = walk_reread & ~port_taken;
+  assign row_taken = read_start | walk_entry_read;
+  assign sram_ce = snap_fire | send_read | row_taken;
+  assign sram_addr = snap_fire ? free_entry : (send_read ? send_entry : (read_start ? check_entry : walk_entry));
+  assign row_data = sram_rdata;
 
   flc_sram_64x256 u_records_low (
     .clk        (clk),
@@ -430,9 +505,9 @@
 
   // Notice walk over the records of the completed stripe
   logic                        walk_active;
+  logic                        walk_row;
   logic                        walk_read_done;
   logic [INFLIGHT_ENTRIES-1:0] walk_select;
-  logic [ENTRY_W-1:0]          walk_entry;
   logic [1:0]                  walk_generation;
   logic                        walk_failed;
   logic [KEY_W-1:0]            walk_key;
@@ -446,18 +521,27 @@
   assign up_is_last = walk_record == walk_last;
   assign up_fire = up_valid & up_ready;
 
+  // The read data serve the walk from the second cycle after its read until the stripe issue reads. The
+  // walk then reads its row again.
+  assign walk_reread = walk_active & ~walk_row;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       walk_active <= 1'b0;
+      walk_row <= 1'b0;
       walk_read_done <= 1'b0;
-    end else if (read_start) begin
-      walk_active <= 1'b1;
-      walk_read_done <= 1'b0;
-    end else if (walk_active) begin
-      walk_read_done <= 1'b1;
-      if (up_fire && up_is_last) begin
+    end else begin
+      if (read_start) begin
+        walk_active <= 1'b1;
+      end else if (up_fire && up_is_last) begin
         walk_active <= 1'b0;
       end
+      if (row_taken) begin
+        walk_row <= 1'b1;
+      end else if (send_read) begin
+        walk_row <= 1'b0;
+      end
+      walk_read_done <= walk_row & ~send_read & ~read_start;
     end
   end
 
@@ -467,8 +551,8 @@
       walk_entry <= check_entry;
       walk_generation <= check_tag[STRIPE_TAG_W-1:ENTRY_W];
       walk_failed <= check_failed;
-      walk_key <= entry_key[check_entry];
-      walk_last <= 4'(entry_count[check_entry] - COUNT_W'(1));
+      walk_key <= lookup_key;
+      walk_last <= 4'(lookup_count - COUNT_W'(1));
       for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
         walk_select[e] <= check_entry == ENTRY_W'(e);
       end
diff -ruN a/rtl/flc_stripe_issue.sv b/rtl/flc_stripe_issue.sv
--- a/rtl/flc_stripe_issue.sv	2026-12-24 09:28:46.846424663 +0000
+++ b/rtl/flc_stripe_issue.sv	2026-12-24 16:14:47.996524053 +0000
@@ -1,12 +1,16 @@
-// Stripe issue: holds one snapshot, hands it to the in-flight store, which
-// names its stripe tag, and sends it as a descriptor of a header and four
-// record beats. Beats go through two beat registers used in turn, and the pins
-// show the one that a registered pointer selects, so desc_ready reaches only
-// the pointer and the valid flags. The snapshot register is free again once
-// its last record beat is in a beat register.
+// Stripe issue: holds one snapshot until the in-flight store takes it, and
+// sends the stripes that the store holds as descriptors, in the order the
+// store took them. A stripe's tag waits in the send queue. Its header comes
+// from the store's entry flops and its four record beats from one read of the
+// store's record SRAMs, whose read data hold until the next read. Beats go
+// through three beat registers used in turn, and the pins show the one that a
+// registered pointer selects, so desc_ready reaches only the pointer and the
+// valid flags.
 module flc_stripe_issue
   import flc_pkg::*;
-(
+#(
+  parameter int INFLIGHT_ENTRIES = flc_pkg::INFLIGHT_ENTRIES
+) (
   input  logic                    clk,
   input  logic                    rst,
 
@@ -23,7 +27,7 @@
   output logic                    flush_busy,
   output logic                    stripe_sent,
 
-  // In-flight store
+  // In-flight store: snapshot
   input  logic [STRIPE_TAG_W-1:0] free_tag,
   output logic                    snap_valid,
   input  logic                    snap_ready,
@@ -32,6 +36,19 @@
   output logic [ROW_W-1:0]        snap_records,
   output logic [SEQ_W-1:0]        snap_seq,
 
+  // In-flight store: descriptor source
+  output logic [5:0]              send_entry,
+  output logic                    send_start,
+  output logic                    send_reread,
+  output logic                    send_hold,
+  output logic                    send_done,
+  output logic [5:0]              send_done_entry,
+  input  logic                    send_read,
+  input  logic                    row_taken,
+  input  logic [KEY_W-1:0]        send_key,
+  input  logic [COUNT_W-1:0]      send_count,
+  input  logic [ROW_W-1:0]        row_data,
+
   // Descriptor stream
   output logic                    desc_valid,
   input  logic                    desc_ready,
@@ -40,67 +57,29 @@
 );
 
   localparam int BEATS = 5;
+  localparam int BEAT_REGS = 3;
   localparam int POINTER_COPIES = 8;
   localparam int SLICE = 128 / POINTER_COPIES;
+  localparam int QUEUE_W = STRIPE_TAG_W + 2;
+  localparam int QUEUE_PTR_W = $clog2(INFLIGHT_ENTRIES);
 
   // Snapshot register
-  logic                    held;
-  logic                    handed;
-  logic [1:0]              reason;
-  logic [STRIPE_TAG_W-1:0] tag;
-  logic [2:0]              beat;
-
-  // Beat registers
-  logic [1:0][127:0]       beat_store;
-  logic [1:0]              beat_last;
-  logic [1:0]              beat_flush;
-  logic [1:0]              beat_full;
-  logic                    fill_pointer;
-  logic [POINTER_COPIES-1:0] read_pointer;
-
-  logic                    handshake;
-  logic                    fill;
-  logic                    taken;
-  logic [1:0]              full_next;
-  logic [STRIPE_TAG_W-1:0] header_tag;
-  logic [127:0]            beat_data;
-
-  assign snap_valid = held & ~handed;
-  assign handshake = snap_valid & snap_ready;
-  assign fill = held & (handed | handshake) & ~beat_full[fill_pointer];
-  assign header_tag = handed ? tag : free_tag;
+  // It is free again once the in-flight store has taken it, since the store
+  // keeps the records and the send queue keeps the tag.
+  logic       held;
+  logic [1:0] reason;
+  logic       handshake;
 
-  always_comb begin
-    case (beat)
-      3'd1: beat_data = snap_records[127:0];
-      3'd2: beat_data = snap_records[255:128];
-      3'd3: beat_data = snap_records[383:256];
-      3'd4: beat_data = snap_records[511:384];
-      default: beat_data = {97'd0, reason, snap_count, header_tag, snap_key};
-    endcase
-  end
+  assign snap_valid = held;
+  assign handshake = held & snap_ready;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       held <= 1'b0;
-      handed <= 1'b0;
-      beat <= '0;
     end else if (load) begin
       held <= 1'b1;
-      handed <= 1'b0;
-      beat <= '0;
-    end else begin
-      if (handshake) begin
-        handed <= 1'b1;
-      end
-      if (fill) begin
-        beat <= beat + 1'b1;
-        if (beat == 3'(BEATS - 1)) begin
-          held <= 1'b0;
-          handed <= 1'b0;
-          beat <= '0;
-        end
-      end
+    end else if (handshake) begin
+      held <= 1'b0;
     end
   end
 
@@ -112,63 +91,288 @@
       snap_seq <= load_seq;
       snap_records <= load_records;
     end
+  end
+
+  // Send queue
+  // A tag joins the queue a cycle after its handshake, once the store has
+  // loaded the entry's key and count. Every queued stripe holds an in-flight
+  // entry, so the queue never has more than INFLIGHT_ENTRIES tags.
+  logic                      enqueue;
+  logic [QUEUE_W-1:0]        enqueue_item;
+  logic [QUEUE_W-1:0]        queue [INFLIGHT_ENTRIES];
+  logic [QUEUE_PTR_W-1:0]    write_ptr;
+  logic [QUEUE_PTR_W-1:0]    read_ptr;
+  logic [QUEUE_PTR_W:0]      queue_count;
+  logic                      queue_empty;
+  logic                      head_valid;
+  logic [QUEUE_W-1:0]        head;
+  logic                      pop;
+  logic                      head_load;
+  logic                      push;
+  logic                      pull;
+  logic [QUEUE_PTR_W:0]      queued_flush;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      enqueue <= 1'b0;
+    end else begin
+      enqueue <= handshake;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (handshake) begin
-      tag <= free_tag;
+      enqueue_item <= {reason, free_tag};
+    end
+  end
+
+  assign queue_empty = queue_count == '0;
+  assign head_load = ~head_valid | pop;
+  assign push = enqueue & ~(head_load & queue_empty);
+  assign pull = head_load & ~queue_empty;
+
+  always_ff @(posedge clk) begin
+    if (push) begin
+      queue[write_ptr] <= enqueue_item;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_ptr <= '0;
+      read_ptr <= '0;
+      queue_count <= '0;
+      head_valid <= 1'b0;
+    end else begin
+      if (push) begin
+        write_ptr <= (write_ptr == QUEUE_PTR_W'(INFLIGHT_ENTRIES - 1)) ? '0 : write_ptr + 1'b1;
+      end
+      if (pull) begin
+        read_ptr <= (read_ptr == QUEUE_PTR_W'(INFLIGHT_ENTRIES - 1)) ? '0 : read_ptr + 1'b1;
+      end
+      if (push & ~pull) begin
+        queue_count <= queue_count + 1'b1;
+      end else if (pull & ~push) begin
+        queue_count <= queue_count - 1'b1;
+      end
+      if (head_load) begin
+        head_valid <= enqueue | ~queue_empty;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (head_load) begin
+      head <= queue_empty ? enqueue_item : queue[read_ptr];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst && push) begin
+      queue_has_room: assert (queue_count < (QUEUE_PTR_W + 1)'(INFLIGHT_ENTRIES));
+    end
+  end
+
+  // Flush stripes not yet sent
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      queued_flush <= '0;
+    end else if ((enqueue & (enqueue_item[QUEUE_W-1 -: 2] == REASON_FLUSH)) &&
+                 !(pop & (head[QUEUE_W-1 -: 2] == REASON_FLUSH))) begin
+      queued_flush <= queued_flush + 1'b1;
+    end else if (!(enqueue & (enqueue_item[QUEUE_W-1 -: 2] == REASON_FLUSH)) &&
+                 (pop & (head[QUEUE_W-1 -: 2] == REASON_FLUSH))) begin
+      queued_flush <= queued_flush - 1'b1;
+    end
+  end
+
+  // Descriptor source
+  // The header is loaded in the cycle that reads the stripe's row, and the
+  // record beats follow from the read data. A notice walk may take the read
+  // data while every beat register is full. The row is then read again,
+  // ahead of any snapshot, when a register frees.
+  logic [BEAT_REGS-1:0][127:0] beat_store;
+  logic [BEAT_REGS-1:0]        beat_last;
+  logic [BEAT_REGS-1:0]        beat_flush;
+  logic [BEAT_REGS-1:0][5:0]   beat_entry;
+  logic [BEAT_REGS-1:0]        beat_full;
+  logic [BEAT_REGS-1:0]        fill_pointer;
+  logic [2:0]                  beat;
+  logic                        has_row;
+  logic                        room;
+  logic                        header_fill;
+  logic                        record_fill;
+  logic                        fill;
+  logic [127:0]                beat_data;
+
+  assign send_entry = head[5:0];
+  assign room = |(fill_pointer & ~beat_full);
+  assign send_start = head_valid & (beat == '0) & room;
+  assign send_reread = (beat != '0) & ~has_row & room;
+  assign send_hold = (beat != '0) & has_row & ~&beat_full;
+  assign header_fill = send_start & send_read;
+  assign record_fill = (beat != '0) & has_row & room;
+  assign fill = header_fill | record_fill;
+  assign pop = record_fill & (beat == 3'(BEATS - 1));
+
+  // Beat selection
+  // Beats 1 and 2 come from the first record SRAM (row bits 0 to 255) and
+  // beats 3 and 4 from the second (256 to 511). Each SRAM's pair is selected
+  // by its own AO22 kit cells, which synthesis cannot merge with the other
+  // SRAM's bits, so that 128 wires leave each SRAM for the beat registers
+  // instead of 256: with the merged selection of the first build, the read
+  // data of both SRAMs crossed the die and the routes overflowed around them.
+  logic         select_1;
+  logic         select_2;
+  logic         select_3;
+  logic         select_4;
+  logic         select_header;
+  logic [127:0] first_pair;
+  logic [127:0] second_pair;
+  logic [127:0] header_beat;
+
+  assign select_1 = beat == 3'd1;
+  assign select_2 = beat == 3'd2;
+  assign select_3 = beat == 3'd3;
+  assign select_4 = beat == 3'd4;
+  assign select_header = ~(select_1 | select_2 | select_3 | select_4);
+  assign header_beat = {97'd0, head[QUEUE_W-1 -: 2], send_count, head[STRIPE_TAG_W-1:0], send_key};
+
+  for (genvar b = 0; b < 128; b++) begin : g_beat_bit
+    AO22x2_ASAP7_75t_R u_first_pair (
+      .A1 (row_data[b]),
+      .A2 (select_1),
+      .B1 (row_data[128 + b]),
+      .B2 (select_2),
+      .Y  (first_pair[b])
+    );
+    AO22x2_ASAP7_75t_R u_second_pair (
+      .A1 (row_data[256 + b]),
+      .A2 (select_3),
+      .B1 (row_data[384 + b]),
+      .B2 (select_4),
+      .Y  (second_pair[b])
+    );
+  end
+
+  assign beat_data = first_pair | second_pair | (header_beat & {128{select_header}});
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      beat <= '0;
+      has_row <= 1'b0;
+    end else begin
+      if (fill) begin
+        beat <= (beat == 3'(BEATS - 1)) ? '0 : beat + 1'b1;
+      end
+      if (send_read) begin
+        has_row <= 1'b1;
+      end else if (row_taken | pop) begin
+        has_row <= 1'b0;
+      end
     end
   end
 
   // Beat register load
-  // The enable comes from flops only. A register whose beat transferred in
-  // cycle T shows empty in T+1 and is reloaded at the end of T+1, while the
-  // other register is at the pins, so beats still go out back to back.
+  // The enable comes from flops and the read grant, which comes from flops too.
+  // A register whose beat transferred in cycle T shows empty in T+1 and is
+  // reloaded at the end of T+1, or of T+2 after a second read, while the other
+  // two registers are at the pins, so beats still go out back to back.
   always_ff @(posedge clk) begin
     if (rst) begin
       beat_store <= '0;
       beat_last <= '0;
       beat_flush <= '0;
-      fill_pointer <= 1'b0;
+      beat_entry <= '0;
+      fill_pointer <= BEAT_REGS'(1);
     end else if (fill) begin
-      beat_store[fill_pointer] <= beat_data;
-      beat_last[fill_pointer] <= beat == 3'(BEATS - 1);
-      beat_flush[fill_pointer] <= reason == REASON_FLUSH;
-      fill_pointer <= ~fill_pointer;
+      for (int r = 0; r < BEAT_REGS; r++) begin
+        if (fill_pointer[r]) begin
+          beat_store[r] <= beat_data;
+          beat_last[r] <= beat == 3'(BEATS - 1);
+          beat_flush[r] <= head[QUEUE_W-1 -: 2] == REASON_FLUSH;
+          beat_entry[r] <= send_entry;
+        end
+      end
+      fill_pointer <= {fill_pointer[BEAT_REGS-2:0], fill_pointer[BEAT_REGS-1]};
     end
   end
 
   // Transfer at the pins
+  logic                                         taken;
+  logic [BEAT_REGS-1:0]                         full_next;
+  logic [POINTER_COPIES-1:0][BEAT_REGS-1:0]     read_pointer;
+
   assign taken = desc_valid & desc_ready;
-  assign full_next[0] = (beat_full[0] & ~(taken & ~read_pointer[0])) | (fill & ~fill_pointer);
-  assign full_next[1] = (beat_full[1] & ~(taken & read_pointer[0])) | (fill & fill_pointer);
+
+  always_comb begin
+    for (int r = 0; r < BEAT_REGS; r++) begin
+      full_next[r] = (beat_full[r] & ~(taken & read_pointer[0][r])) | (fill & fill_pointer[r]);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       beat_full <= '0;
-      read_pointer <= '0;
+      read_pointer <= {POINTER_COPIES{BEAT_REGS'(1)}};
       desc_valid <= 1'b0;
       stripe_sent <= 1'b0;
     end else begin
       beat_full <= full_next;
       if (taken) begin
-        read_pointer <= ~read_pointer;
+        for (int part = 0; part < POINTER_COPIES; part++) begin
+          read_pointer[part] <= {read_pointer[part][BEAT_REGS-2:0], read_pointer[part][BEAT_REGS-1]};
+        end
       end
       desc_valid <= |full_next;
       stripe_sent <= taken & desc_last;
     end
   end
 
-  // The pins see one 2:1 multiplexer after the beat registers. The output
-  // delay of 55% of the period leaves about 460 ps after the clock edge for
-  // clock to output, this level and the wire. The pointer is kept in equal
-  // copies, each selecting 16 bits, to keep its fan-out tree short.
+  // Registers fill and empty in turn, so the full ones always start at the
+  // read pointer.
+  always_ff @(posedge clk) begin
+    if (!rst && desc_valid) begin
+      pointer_at_full: assert (|(beat_full & read_pointer[0]));
+    end
+  end
+
+  // The pins see one AND-OR level after the beat registers. The output delay of
+  // 55% of the period leaves about 460 ps after the clock edge for clock to
+  // output, this level and the wire. The pointer is kept in equal copies, each
+  // selecting 16 bits, to keep its fan-out tree short.
   always_comb begin
+    desc_data = '0;
     for (int part = 0; part < POINTER_COPIES; part++) begin
-      desc_data[part*SLICE +: SLICE] = beat_store[read_pointer[part]][part*SLICE +: SLICE];
+      for (int r = 0; r < BEAT_REGS; r++) begin
+        desc_data[part*SLICE +: SLICE] = desc_data[part*SLICE +: SLICE]
+                                       | (beat_store[r][part*SLICE +: SLICE] & {SLICE{read_pointer[part][r]}});
+      end
+    end
+    desc_last = |(beat_last & read_pointer[0]);
+  end
+
+  // The stripe is in flight once its last beat has transferred. The entry at
+  // the pins is registered in every cycle and marked by stripe_sent, so
+  // desc_ready reaches no more flops than before.
+  logic [5:0] pins_entry;
+
+  always_comb begin
+    pins_entry = '0;
+    for (int r = 0; r < BEAT_REGS; r++) begin
+      pins_entry = pins_entry | (beat_entry[r] & {6{read_pointer[0][r]}});
     end
   end
-  assign desc_last = beat_last[read_pointer[0]];
+
+  always_ff @(posedge clk) begin
+    send_done_entry <= pins_entry;
+  end
+
+  assign send_done = stripe_sent;
 
   assign busy = held;
   assign waiting = snap_valid & ~snap_ready;
-  assign flush_busy = (held & (reason == REASON_FLUSH)) | (|(beat_full & beat_flush));
+  assign flush_busy = (held & (reason == REASON_FLUSH)) | (enqueue & (enqueue_item[QUEUE_W-1 -: 2] == REASON_FLUSH)) |
+                      (queued_flush != '0) | (|(beat_full & beat_flush));
 
 endmodule
