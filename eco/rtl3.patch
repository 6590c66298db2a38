--- a/rtl/flc_inflight.sv
+++ b/rtl/flc_inflight.sv
@@ -1,11 +1,9 @@
-// In-flight store. Each stripe that leaves takes a free entry, whose key, record pages and per-record
-// state sit in flops and are compared against every registered match broadcast, while its records go to
-// two 64x256 SRAMs. A new entry also takes the younger events of its key that passed before it began to
-// match, from a shadow of recent broadcasts that the applied sequence numbers retire. A completion
-// that names a stripe in flight reads the records back and sends one notice per record, whose action
-// follows the live record state, and also the broadcast, until the notice transfers. The stripe issue
-// reads a stripe's records back from the same SRAMs to send its descriptor. The SRAM port serves a
-// descriptor's read again first, then the snapshot write, then a descriptor's first read, then the walk.
+// In-flight store. Each stripe that leaves takes an entry whose key, pages and per-record state sit in
+// flops and follow every match broadcast, while its records go to two 64x256 SRAMs. A completion that
+// names a stripe in flight waits as the next walk, and its records are read into a walk register half by
+// half as the walk ahead frees them, so walks follow each other at one notice per cycle. The stripe issue
+// reads the same SRAMs for its descriptors, and the port serves its reread first, then the snapshot write,
+// then its first read, then the walk register.
 module flc_inflight
   import flc_pkg::*;
 #(
@@ -341,8 +339,8 @@
     );
   end
 
-  // Key and count of an entry, for a header or for a notice walk
-  // A walk starts only in a cycle that loads no header, so the two share one selection.
+  // Key and count of an entry, for a header or for a tag check
+  // A tag check takes place only in a cycle that loads no header, so the two share one selection.
   logic [ENTRY_W-1:0] lookup_entry;
   logic [KEY_W-1:0]   lookup_key;
   logic [COUNT_W-1:0] lookup_count;
@@ -393,28 +391,32 @@
   assign cpl_fire = cpl_valid & cpl_ready;
 
   // Tag check
-  // The check waits while the SRAMs serve a snapshot or the stripe issue, which holds them for up to four
-  // cycles at a time while its beat registers have room.
-  logic               port_taken;
-  logic [ENTRY_W-1:0] check_entry;
-  logic               check_in_range;
-  logic               check_hit;
-  logic               check_go;
-  logic               read_start;
+  // The check waits while the next walk is taken and while the stripe issue loads a header, which uses
+  // the entry selection. A stripe whose completion has passed the check stays claimed until its entry is
+  // released: it is the next walk or the walk, or its last notice waits at the port or releases the entry.
+  // So a repeated completion is dropped even while the first one's notices go out.
+  logic                        next_valid;
+  logic                        check_claimed;
+  logic [ENTRY_W-1:0]          check_entry;
+  logic                        check_in_range;
+  logic                        check_hit;
+  logic                        check_go;
+  logic                        claim;
+  logic                        check_early;
+  logic                        check_first;
 
-  assign port_taken = snap_fire | send_reread | send_start | send_hold;
   assign check_entry = check_tag[ENTRY_W-1:0];
   assign check_in_range = {1'b0, check_entry} < (ENTRY_W + 1)'(INFLIGHT_ENTRIES);
-  assign check_go = check_valid & ~port_taken;
-  assign check_hit = check_in_range & entry_busy[check_entry] & entry_live[check_entry] & ~check_early &
-                     ~(entry_unsent[check_entry] & ~(send_done & (send_done_entry == check_entry))) &
+  assign check_go = check_valid & ~send_start & ~next_valid;
+  assign check_hit = check_in_range & entry_busy[check_entry] & entry_live[check_entry] & ~check_claimed &
+                     ~check_early &
+                     ~(entry_unsent[check_entry] & ~(check_first & send_done & (send_done_entry == check_entry))) &
                      (entry_generation[check_entry] == check_tag[STRIPE_TAG_W-1:ENTRY_W]);
+  assign claim = check_go & check_hit;
 
   // A completion may come with its stripe's last beat. One that came earlier stays too early, however long
-  // its check waits. send_done marks the last beat a cycle after its transfer.
-  logic check_first;
-  logic check_early;
-
+  // its check waits. send_done marks the last beat a cycle after its transfer, so it stands for the beat
+  // only in the check's first cycle.
   always_ff @(posedge clk) begin
     if (rst) begin
       check_first <= 1'b0;
@@ -428,7 +430,6 @@
       end
     end
   end
-  assign read_start = check_go & check_hit;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -455,20 +456,57 @@
     end
   end
 
+  // Next walk
+  // The stripe that passed the check waits here until the walk ahead has handed its last record to the
+  // notice port, and then becomes the walk in the same edge.
+  logic [ENTRY_W-1:0] next_entry;
+  logic [1:0]         next_generation;
+  logic               next_failed;
+  logic [KEY_W-1:0]   next_key;
+  logic [3:0]         next_last;
+  logic               walk_active;
+  logic               walk_done;
+  logic               promote;
+  logic [ENTRY_W-1:0] walk_entry;
+
+  assign promote = next_valid & (~walk_active | walk_done);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      next_valid <= 1'b0;
+    end else if (claim) begin
+      next_valid <= 1'b1;
+    end else if (promote) begin
+      next_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (claim) begin
+      next_entry <= check_entry;
+      next_generation <= check_tag[STRIPE_TAG_W-1:ENTRY_W];
+      next_failed <= check_failed;
+      next_key <= lookup_key;
+      next_last <= 4'(lookup_count - COUNT_W'(1));
+    end
+  end
+
   // Record SRAMs
   // Row = entry. Records 0 to 7 sit in the low SRAM and 8 to 15 in the high one.
   logic               sram_ce;
   logic [5:0]         sram_addr;
   logic [ROW_W-1:0]   sram_rdata;
-  logic               walk_reread;
-  logic               walk_entry_read;
-  logic [ENTRY_W-1:0] walk_entry;
+  logic               fetch;
+  logic [ENTRY_W-1:0] fetch_entry;
+  logic               port_taken;
+
+  // The stripe issue holds the read data while its beats load; a read for the walk register waits.
+  assign port_taken = snap_fire | send_reread | send_start | send_hold;
 
   assign send_read = send_reread | (send_start & ~snap_fire);
-  assign walk_entry_read = walk_reread & ~port_taken;
-  assign row_taken = read_start | walk_entry_read;
-  assign sram_ce = snap_fire | send_read | row_taken;
-  assign sram_addr = snap_fire ? free_entry : (send_read ? send_entry : (read_start ? check_entry : walk_entry));
+  assign row_taken = fetch;
+  assign sram_ce = snap_fire | send_read | fetch;
+  assign sram_addr = snap_fire ? free_entry : (send_read ? send_entry : fetch_entry);
   assign row_data = sram_rdata;
 
   flc_sram_64x256 u_records_low (
@@ -503,80 +541,184 @@
 
   assign bist_rdata = sram_rdata;
 
+  // Walk register
+  // The low half holds records 0 to 7 and the high half 8 to 15. A half is free for the next walk once the
+  // walk ahead has handed that half's last record to the notice port, or at once for the high half of a
+  // walk of 8 records or fewer. A read loads every half that its stripe still needs and that is free, one
+  // cycle later, and serves the walk's own halves before the next walk's.
+  logic [3:0]         walk_last;
+  logic               walk_low_loaded;
+  logic               walk_high_loaded;
+  logic               next_low_loaded;
+  logic               next_high_loaded;
+  logic               low_free;
+  logic               high_free;
+  logic               walk_wants_low;
+  logic               walk_wants_high;
+  logic               next_wants_low;
+  logic               next_wants_high;
+  logic               fetch_for_walk;
+  logic               fetch_low;
+  logic               fetch_high;
+  logic               loading;
+  logic               loading_next;
+  logic               loading_low;
+  logic               loading_high;
+  logic               load_low;
+  logic               load_high;
+  logic               low_clk;
+  logic               high_clk;
+  logic [ROW_W/2-1:0] walk_low_row;
+  logic [ROW_W/2-1:0] walk_high_row;
+
+  assign low_free = ~walk_active | walk_record[3];
+  assign high_free = ~walk_active | ~walk_last[3];
+  assign walk_wants_low = walk_active & ~walk_low_loaded & ~walk_record[3] & ~(loading & ~loading_next & loading_low);
+  assign walk_wants_high = walk_active & walk_last[3] & ~walk_high_loaded & ~(loading & ~loading_next & loading_high);
+  assign next_wants_low = next_valid & low_free & ~next_low_loaded & ~(loading & loading_next & loading_low);
+  assign next_wants_high = next_valid & high_free & next_last[3] & ~next_high_loaded &
+                           ~(loading & loading_next & loading_high);
+  assign fetch_for_walk = walk_wants_low | walk_wants_high;
+  assign fetch_low = fetch_for_walk ? walk_wants_low : next_wants_low;
+  assign fetch_high = fetch_for_walk ? walk_wants_high : next_wants_high;
+  assign fetch = (fetch_low | fetch_high) & ~port_taken;
+  assign fetch_entry = fetch_for_walk ? walk_entry : next_entry;
+  assign load_low = loading & loading_low;
+  assign load_high = loading & loading_high;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      loading <= 1'b0;
+    end else begin
+      loading <= fetch;
+    end
+  end
+
+  // A read for the next walk loads the walk's halves when the next walk takes over at the same edge.
+  always_ff @(posedge clk) begin
+    if (fetch) begin
+      loading_next <= ~fetch_for_walk & ~promote;
+      loading_low <= fetch_low;
+      loading_high <= fetch_high;
+    end else if (promote) begin
+      loading_next <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      walk_low_loaded <= 1'b0;
+      walk_high_loaded <= 1'b0;
+      next_low_loaded <= 1'b0;
+      next_high_loaded <= 1'b0;
+    end else if (promote) begin
+      walk_low_loaded <= next_low_loaded | (load_low & loading_next);
+      walk_high_loaded <= next_high_loaded | (load_high & loading_next);
+      next_low_loaded <= 1'b0;
+      next_high_loaded <= 1'b0;
+    end else begin
+      if (load_low && !loading_next) begin
+        walk_low_loaded <= 1'b1;
+      end
+      if (load_high && !loading_next) begin
+        walk_high_loaded <= 1'b1;
+      end
+      if (walk_done) begin
+        walk_low_loaded <= 1'b0;
+        walk_high_loaded <= 1'b0;
+      end
+      if (load_low && loading_next) begin
+        next_low_loaded <= 1'b1;
+      end
+      if (load_high && loading_next) begin
+        next_high_loaded <= 1'b1;
+      end
+    end
+  end
+
+  flc_clock_gate u_low_gate (
+    .clk     (clk),
+    .en      (load_low),
+    .test_en (scan_en),
+    .gclk    (low_clk)
+  );
+
+  flc_clock_gate u_high_gate (
+    .clk     (clk),
+    .en      (load_high),
+    .test_en (scan_en),
+    .gclk    (high_clk)
+  );
+
+  always_ff @(posedge low_clk) begin
+    walk_low_row <= sram_rdata[ROW_W/2-1:0];
+  end
+
+  always_ff @(posedge high_clk) begin
+    walk_high_row <= sram_rdata[ROW_W-1:ROW_W/2];
+  end
+
+  // Halves are loaded only while they are free, and each walk sends only halves that were loaded for it.
+  always_ff @(posedge clk) begin
+    if (!rst && load_low) begin
+      low_half_free: assert (!walk_active || walk_record[3] || !loading_next);
+    end
+    if (!rst && load_high) begin
+      high_half_free: assert (!walk_active || !walk_last[3] || !loading_next);
+    end
+  end
+
   // Notice walk over the records of the completed stripe
-  logic                        walk_active;
-  logic                        walk_row;
-  logic                        walk_read_done;
-  logic [INFLIGHT_ENTRIES-1:0] walk_select;
+  logic                        walk_row_ready;
   logic [1:0]                  walk_generation;
   logic                        walk_failed;
   logic [KEY_W-1:0]            walk_key;
-  logic [3:0]                  walk_last;
   logic                        up_valid;
   logic                        up_ready;
   logic                        up_fire;
   logic                        up_is_last;
 
-  assign up_valid = walk_active & walk_read_done;
+  assign walk_row_ready = walk_record[3] ? walk_high_loaded : walk_low_loaded;
+  assign up_valid = walk_active & walk_row_ready;
   assign up_is_last = walk_record == walk_last;
   assign up_fire = up_valid & up_ready;
-
-  // The read data serve the walk from the second cycle after its read until the stripe issue reads. The
-  // walk then reads its row again.
-  assign walk_reread = walk_active & ~walk_row;
+  assign walk_done = up_fire & up_is_last;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       walk_active <= 1'b0;
-      walk_row <= 1'b0;
-      walk_read_done <= 1'b0;
-    end else begin
-      if (read_start) begin
-        walk_active <= 1'b1;
-      end else if (up_fire && up_is_last) begin
-        walk_active <= 1'b0;
-      end
-      if (row_taken) begin
-        walk_row <= 1'b1;
-      end else if (send_read) begin
-        walk_row <= 1'b0;
-      end
-      walk_read_done <= walk_row & ~send_read & ~read_start;
+    end else if (promote) begin
+      walk_active <= 1'b1;
+    end else if (walk_done) begin
+      walk_active <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (read_start) begin
+    if (promote) begin
       walk_record <= '0;
-      walk_entry <= check_entry;
-      walk_generation <= check_tag[STRIPE_TAG_W-1:ENTRY_W];
-      walk_failed <= check_failed;
-      walk_key <= lookup_key;
-      walk_last <= 4'(lookup_count - COUNT_W'(1));
-      for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
-        walk_select[e] <= check_entry == ENTRY_W'(e);
-      end
+      walk_entry <= next_entry;
+      walk_generation <= next_generation;
+      walk_failed <= next_failed;
+      walk_key <= next_key;
+      walk_last <= next_last;
     end else if (up_fire) begin
       walk_record <= walk_record + 4'd1;
     end
   end
 
   // Next notice
-  // The record state comes from the walked entry as an AND-OR over all entries, and a broadcast of the
-  // same page in this cycle overrides it, as it will override the entry's own state at this edge.
+  // The record state comes from the walked entry, and a broadcast of the same page in this cycle overrides
+  // it, as it will override the entry's own state at this edge.
   logic [1:0]          walked_state;
   logic [RECORD_W-1:0] up_record;
   logic [1:0]          up_action;
   logic [63:0]         up_notice;
 
-  always_comb begin
-    walked_state = '0;
-    for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
-      walked_state = walked_state | (entry_selected_state[e] & {2{walk_select[e]}});
-    end
-  end
+  assign walked_state = entry_selected_state[walk_entry];
 
-  assign up_record = sram_rdata[walk_record*RECORD_W +: RECORD_W];
+  assign up_record = walk_record[3] ? walk_high_row[walk_record[2:0]*RECORD_W +: RECORD_W]
+                                    : walk_low_row[walk_record[2:0]*RECORD_W +: RECORD_W];
 
   always_comb begin
     if (broadcast_valid && broadcast_key == walk_key && broadcast_page == up_record[RECORD_W-1 -: PAGE_W]) begin
@@ -663,18 +805,21 @@
     end
   end
 
-  // Completion ready
-  // One completion at a time: ready returns once the previous one was dropped or its entry released.
-  logic completion_busy_next;
-
-  assign completion_busy_next = (check_valid & ~check_go) | cpl_fire | read_start | walk_active |
-                                notice_valid | skid_valid | release_valid;
+  // Claimed stripes, for the tag check
+  assign check_claimed = (next_valid & (next_entry == check_entry)) | (walk_active & (walk_entry == check_entry)) |
+                         (skid_valid & skid_data[50] & (skid_data[56:51] == check_entry)) |
+                         (notice_valid & notice_data[50] & (notice_data[56:51] == check_entry)) |
+                         (release_valid & (release_entry == check_entry));
 
+  // Completion ready
+  // A completion waits in the check register until the next walk is free. Ready returns once the
+  // check register is free again, so up to three completions are in the block: the walk, the next walk
+  // and the check.
   always_ff @(posedge clk) begin
     if (rst) begin
       cpl_ready <= 1'b0;
     end else begin
-      cpl_ready <= ~mbist_active & ~completion_busy_next;
+      cpl_ready <= ~mbist_active & ~((check_valid & ~check_go) | cpl_fire);
     end
   end
 
