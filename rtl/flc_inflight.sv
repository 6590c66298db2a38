// In-flight store. Each stripe that leaves takes a free entry, whose key, record pages and per-record
// state sit in flops and are compared against every registered match broadcast, while its records go to
// two 64x256 SRAMs. A new entry also takes the younger events of its key that passed before it began to
// match, from a shadow of recent broadcasts that the applied sequence numbers retire. A completion
// that names a stripe in flight reads the records back and sends one notice per record, whose action
// follows the live record state, and also the broadcast, until the notice transfers.
module flc_inflight
  import flc_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = flc_pkg::INFLIGHT_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Match broadcast and applied events
  input  logic                    match_valid,
  input  logic                    match_inval,
  input  logic [KEY_W-1:0]        match_key,
  input  logic [PAGE_W-1:0]       match_page,
  input  logic [SEQ_W-1:0]        match_seq,
  input  logic                    applied_valid,
  input  logic [SEQ_W-1:0]        applied_seq,

  // Snapshot
  output logic                    free_valid,
  output logic [STRIPE_TAG_W-1:0] free_tag,
  input  logic                    snap_valid,
  output logic                    snap_ready,
  input  logic [KEY_W-1:0]        snap_key,
  input  logic [COUNT_W-1:0]      snap_count,
  input  logic [ROW_W-1:0]        snap_records,
  input  logic [SEQ_W-1:0]        snap_seq,
  output logic [6:0]              inflight_count,

  // Completions and notices
  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [31:0]             cpl_data,
  output logic                    notice_valid,
  input  logic                    notice_ready,
  output logic [63:0]             notice_data,
  output logic                    cpl_dropped,
  output logic                    notice_sent,

  // Memory BIST
  input  logic                    mbist_active,
  input  logic                    bist_sel,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [5:0]              bist_addr,
  input  logic [255:0]            bist_wdata,
  output logic [511:0]            bist_rdata
);

  localparam int ENTRY_W = 6;
  localparam int SHADOW_DEPTH = EVENT_WINDOW;
  localparam logic [1:0] STATE_NONE = 2'd0;
  localparam logic [1:0] STATE_STAYS_DIRTY = 2'd1;
  localparam logic [1:0] STATE_DROPPED = 2'd2;
  localparam logic [1:0] ACTION_CLEAN = 2'd0;
  localparam logic [1:0] ACTION_REQUEUE = 2'd3;

  // Sequence number a is after b, with at most EVENT_WINDOW numbers outstanding
  function automatic logic seq_after(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return (difference != '0) & ~difference[SEQ_W-1];
  endfunction

  // Registered match broadcast
  logic              broadcast_valid;
  logic              broadcast_inval;
  logic [KEY_W-1:0]  broadcast_key;
  logic [PAGE_W-1:0] broadcast_page;
  logic [SEQ_W-1:0]  broadcast_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_inval <= match_inval;
    broadcast_key <= match_key;
    broadcast_page <= match_page;
    broadcast_seq <= match_seq;
  end

  // Shadow of broadcasts not yet applied
  // Slot 0 holds the oldest event. applied_valid comes from a register in the insert stage, so an event
  // applied in the cycle of a snapshot's transfer is still here when that snapshot loads its entry.
  logic [SHADOW_DEPTH-1:0] shadow_valid;
  logic [SHADOW_DEPTH-1:0] shadow_inval;
  logic [KEY_W-1:0]        shadow_key [SHADOW_DEPTH];
  logic [PAGE_W-1:0]       shadow_page [SHADOW_DEPTH];
  logic [SEQ_W-1:0]        shadow_seq [SHADOW_DEPTH];
  logic                    shadow_retire;
  logic [SHADOW_DEPTH-1:0] shifted_valid;
  logic [SHADOW_DEPTH-1:0] shadow_write;

  assign shadow_retire = applied_valid & shadow_valid[0];

  always_comb begin
    for (int j = 0; j < SHADOW_DEPTH; j++) begin
      if (shadow_retire) begin
        shifted_valid[j] = (j + 1 < SHADOW_DEPTH) ? shadow_valid[(j + 1) % SHADOW_DEPTH] : 1'b0;
      end else begin
        shifted_valid[j] = shadow_valid[j];
      end
    end
    for (int j = 0; j < SHADOW_DEPTH; j++) begin
      shadow_write[j] = broadcast_valid & ~shifted_valid[j] & ((j == 0) | shifted_valid[(j + SHADOW_DEPTH - 1) % SHADOW_DEPTH]);
    end
  end

  // Events are applied in broadcast order, and the intake never has more than EVENT_WINDOW outstanding.
  always_ff @(posedge clk) begin
    if (!rst && applied_valid) begin
      shadow_in_order: assert (shadow_valid[0] && shadow_seq[0] == applied_seq);
    end
    if (!rst && broadcast_valid) begin
      shadow_has_room: assert (!shifted_valid[SHADOW_DEPTH-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= '0;
    end else begin
      shadow_valid <= shifted_valid | shadow_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SHADOW_DEPTH; j++) begin
      if (shadow_write[j]) begin
        shadow_inval[j] <= broadcast_inval;
        shadow_key[j] <= broadcast_key;
        shadow_page[j] <= broadcast_page;
        shadow_seq[j] <= broadcast_seq;
      end else if (shadow_retire && j + 1 < SHADOW_DEPTH) begin
        shadow_inval[j] <= shadow_inval[(j + 1) % SHADOW_DEPTH];
        shadow_key[j] <= shadow_key[(j + 1) % SHADOW_DEPTH];
        shadow_page[j] <= shadow_page[(j + 1) % SHADOW_DEPTH];
        shadow_seq[j] <= shadow_seq[(j + 1) % SHADOW_DEPTH];
      end
    end
  end

  // Free entry
  logic [INFLIGHT_ENTRIES-1:0] entry_busy;
  logic [INFLIGHT_ENTRIES-1:0] entry_live;
  logic [1:0]                  entry_generation [INFLIGHT_ENTRIES];
  logic [KEY_W-1:0]            entry_key [INFLIGHT_ENTRIES];
  logic [COUNT_W-1:0]          entry_count [INFLIGHT_ENTRIES];
  logic [1:0]                  entry_selected_state [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0] entry_reserve;
  logic [INFLIGHT_ENTRIES-1:0] entry_load;
  logic [INFLIGHT_ENTRIES-1:0] entry_release;
  logic [INFLIGHT_ENTRIES-1:0] busy_next;
  logic                        free_found;
  logic [ENTRY_W-1:0]          free_choice;
  logic [ENTRY_W-1:0]          free_entry;
  logic                        snap_fire;

  assign busy_next = (entry_busy & ~entry_release) | entry_reserve;

  always_comb begin
    free_found = 1'b0;
    free_choice = '0;
    for (int e = INFLIGHT_ENTRIES - 1; e >= 0; e--) begin
      if (!busy_next[e]) begin
        free_found = 1'b1;
        free_choice = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_entry <= '0;
    end else begin
      free_valid <= free_found;
      free_entry <= free_choice;
    end
  end

  assign snap_ready = free_valid;
  assign snap_fire = snap_valid & free_valid;
  assign free_tag = {entry_generation[free_entry], free_entry};

  always_comb begin
    for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
      entry_reserve[e] = snap_fire & (free_entry == ENTRY_W'(e));
    end
  end

  // Snapshot, loaded into its entry one cycle after the transfer, and its record state one cycle later
  logic                      load_valid;
  logic [ENTRY_W-1:0]        load_entry;
  logic [KEY_W-1:0]          load_key;
  logic [COUNT_W-1:0]        load_count;
  logic [SEQ_W-1:0]          load_seq;
  logic [RECORDS*PAGE_W-1:0] load_pages;
  logic [RECORDS*2-1:0]      load_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= snap_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_fire) begin
      load_entry <= free_entry;
      load_key <= snap_key;
      load_count <= snap_count;
      load_seq <= snap_seq;
      for (int i = 0; i < RECORDS; i++) begin
        load_pages[i*PAGE_W +: PAGE_W] <= snap_records[i*RECORD_W + FRAME_W +: PAGE_W];
      end
    end
  end

  logic [INFLIGHT_ENTRIES-1:0] entry_state_load;
  logic                        state_valid;
  logic [ENTRY_W-1:0]          state_entry;
  logic [RECORDS*2-1:0]        state_older;

  always_comb begin
    for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
      entry_load[e] = load_valid & (load_entry == ENTRY_W'(e));
      entry_state_load[e] = state_valid & (state_entry == ENTRY_W'(e));
    end
  end

  // Younger events for the new entry
  // The youngest matching event decides: the broadcast of this cycle first, then the highest shadow slot.
  // The result is registered before it fans out to the entries, and the entry matches from the next
  // broadcast on.
  logic [SHADOW_DEPTH-1:0] slot_younger;
  logic                    broadcast_younger;

  always_comb begin
    for (int j = 0; j < SHADOW_DEPTH; j++) begin
      slot_younger[j] = shadow_valid[j] & (shadow_key[j] == load_key) & seq_after(shadow_seq[j], load_seq);
    end
    broadcast_younger = broadcast_valid & (broadcast_key == load_key) & seq_after(broadcast_seq, load_seq);
  end

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      logic [SHADOW_DEPTH-1:0] slot_hit;
      logic [SHADOW_DEPTH-1:0] slot_youngest;
      logic                    any_hit;
      logic                    youngest_inval;

      for (int j = 0; j < SHADOW_DEPTH; j++) begin
        slot_hit[j] = slot_younger[j] & (shadow_page[j] == load_pages[i*PAGE_W +: PAGE_W]);
      end
      for (int j = 0; j < SHADOW_DEPTH; j++) begin
        slot_youngest[j] = slot_hit[j] & ~|(slot_hit >> (j + 1));
      end
      any_hit = |slot_hit;
      youngest_inval = |(slot_youngest & shadow_inval);

      if (broadcast_younger && broadcast_page == load_pages[i*PAGE_W +: PAGE_W]) begin
        load_state[2*i +: 2] = broadcast_inval ? STATE_DROPPED : STATE_STAYS_DIRTY;
      end else if (any_hit) begin
        load_state[2*i +: 2] = youngest_inval ? STATE_DROPPED : STATE_STAYS_DIRTY;
      end else begin
        load_state[2*i +: 2] = STATE_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      state_entry <= load_entry;
      state_older <= load_state;
    end
  end

  // Entries
  logic [3:0] walk_record;

  for (genvar e = 0; e < INFLIGHT_ENTRIES; e++) begin : g_entry
    flc_inflight_entry u_entry (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .reserve          (entry_reserve[e]),
      .load             (entry_load[e]),
      .load_state_valid (entry_state_load[e]),
      .release_entry    (entry_release[e]),
      .load_key         (load_key),
      .load_count       (load_count),
      .load_pages       (load_pages),
      .load_state       (state_older),
      .match_valid      (broadcast_valid),
      .match_inval      (broadcast_inval),
      .match_key        (broadcast_key),
      .match_page       (broadcast_page),
      .busy             (entry_busy[e]),
      .live             (entry_live[e]),
      .generation       (entry_generation[e]),
      .key              (entry_key[e]),
      .count            (entry_count[e]),
      .select_record    (walk_record),
      .selected_state   (entry_selected_state[e])
    );
  end

  // Entries in use
  logic release_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_count <= '0;
    end else if (snap_fire && !release_valid) begin
      inflight_count <= inflight_count + 7'd1;
    end else if (!snap_fire && release_valid) begin
      inflight_count <= inflight_count - 7'd1;
    end
  end

  // Completion port
  logic                    cpl_fire;
  logic                    check_valid;
  logic [STRIPE_TAG_W-1:0] check_tag;
  logic                    check_failed;

  assign cpl_fire = cpl_valid & cpl_ready;

  // Tag check
  // The check waits while a snapshot writes the SRAMs, which it does for one cycle at most per stripe.
  logic [ENTRY_W-1:0] check_entry;
  logic               check_in_range;
  logic               check_hit;
  logic               check_go;
  logic               read_start;

  assign check_entry = check_tag[ENTRY_W-1:0];
  assign check_in_range = {1'b0, check_entry} < (ENTRY_W + 1)'(INFLIGHT_ENTRIES);
  assign check_go = check_valid & ~snap_fire;
  assign check_hit = check_in_range & entry_busy[check_entry] & entry_live[check_entry] &
                     (entry_generation[check_entry] == check_tag[STRIPE_TAG_W-1:ENTRY_W]);
  assign read_start = check_go & check_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (cpl_fire) begin
      check_valid <= 1'b1;
    end else if (check_go) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_fire) begin
      check_tag <= cpl_data[7:0];
      check_failed <= cpl_data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_dropped <= 1'b0;
    end else begin
      cpl_dropped <= check_go & ~check_hit;
    end
  end

  // Record SRAMs
  // Row = entry. Records 0 to 7 sit in the low SRAM and 8 to 15 in the high one.
  logic               sram_ce;
  logic [5:0]         sram_addr;
  logic [ROW_W-1:0]   sram_rdata;

  assign sram_ce = snap_fire | read_start;
  assign sram_addr = snap_fire ? free_entry : check_entry;

  flc_sram_64x256 u_records_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (sram_ce),
    .we         (snap_fire),
    .addr       (sram_addr),
    .wdata      (snap_records[255:0]),
    .rdata      (sram_rdata[255:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  flc_sram_64x256 u_records_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (sram_ce),
    .we         (snap_fire),
    .addr       (sram_addr),
    .wdata      (snap_records[511:256]),
    .rdata      (sram_rdata[511:256]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = sram_rdata;

  // Notice walk over the records of the completed stripe
  logic                        walk_active;
  logic                        walk_read_done;
  logic [INFLIGHT_ENTRIES-1:0] walk_select;
  logic [ENTRY_W-1:0]          walk_entry;
  logic [1:0]                  walk_generation;
  logic                        walk_failed;
  logic [KEY_W-1:0]            walk_key;
  logic [3:0]                  walk_last;
  logic                        up_valid;
  logic                        up_ready;
  logic                        up_fire;
  logic                        up_is_last;

  assign up_valid = walk_active & walk_read_done;
  assign up_is_last = walk_record == walk_last;
  assign up_fire = up_valid & up_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_read_done <= 1'b0;
    end else if (read_start) begin
      walk_active <= 1'b1;
      walk_read_done <= 1'b0;
    end else if (walk_active) begin
      walk_read_done <= 1'b1;
      if (up_fire && up_is_last) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      walk_record <= '0;
      walk_entry <= check_entry;
      walk_generation <= check_tag[STRIPE_TAG_W-1:ENTRY_W];
      walk_failed <= check_failed;
      walk_key <= entry_key[check_entry];
      walk_last <= 4'(entry_count[check_entry] - COUNT_W'(1));
      for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
        walk_select[e] <= check_entry == ENTRY_W'(e);
      end
    end else if (up_fire) begin
      walk_record <= walk_record + 4'd1;
    end
  end

  // Next notice
  // The record state comes from the walked entry as an AND-OR over all entries, and a broadcast of the
  // same page in this cycle overrides it, as it will override the entry's own state at this edge.
  logic [1:0]          walked_state;
  logic [RECORD_W-1:0] up_record;
  logic [1:0]          up_action;
  logic [63:0]         up_notice;

  always_comb begin
    walked_state = '0;
    for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
      walked_state = walked_state | (entry_selected_state[e] & {2{walk_select[e]}});
    end
  end

  assign up_record = sram_rdata[walk_record*RECORD_W +: RECORD_W];

  always_comb begin
    if (broadcast_valid && broadcast_key == walk_key && broadcast_page == up_record[RECORD_W-1 -: PAGE_W]) begin
      up_action = broadcast_inval ? STATE_DROPPED : STATE_STAYS_DIRTY;
    end else if (walked_state == STATE_NONE) begin
      up_action = walk_failed ? ACTION_REQUEUE : ACTION_CLEAN;
    end else begin
      up_action = walked_state;
    end
  end

  assign up_notice = {5'd0, walk_generation, walk_entry, up_is_last, up_action, walk_key, up_record};

  // Notice port with a skid register
  // Both registers hold their notice until it moves, but their action still follows the broadcast, so
  // that a notice reflects the events accepted up to a few cycles before it transfers.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        notice_fire;
  logic        skid_refresh;
  logic        out_refresh;
  logic [1:0]  broadcast_action;

  assign up_ready = ~skid_valid;
  assign notice_fire = notice_valid & notice_ready;
  assign broadcast_action = broadcast_inval ? STATE_DROPPED : STATE_STAYS_DIRTY;
  assign skid_refresh = broadcast_valid & (broadcast_key == skid_data[47:32]) & (broadcast_page == skid_data[31:22]);
  assign out_refresh = broadcast_valid & (broadcast_key == notice_data[47:32]) & (broadcast_page == notice_data[31:22]);

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_valid <= 1'b0;
      notice_data <= '0;
      skid_valid <= 1'b0;
    end else if (!notice_valid || notice_ready) begin
      if (skid_valid) begin
        notice_valid <= 1'b1;
        notice_data <= skid_data;
        if (skid_refresh) begin
          notice_data[49:48] <= broadcast_action;
        end
        skid_valid <= 1'b0;
      end else begin
        notice_valid <= up_valid;
        if (up_valid) begin
          notice_data <= up_notice;
        end
      end
    end else begin
      if (out_refresh) begin
        notice_data[49:48] <= broadcast_action;
      end
      if (up_fire) begin
        skid_valid <= 1'b1;
        skid_data <= up_notice;
      end else if (skid_valid && skid_refresh) begin
        skid_data[49:48] <= broadcast_action;
      end
    end
  end

  // Release after the last notice
  logic [ENTRY_W-1:0] release_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      notice_sent <= 1'b0;
    end else begin
      release_valid <= notice_fire & notice_data[50];
      notice_sent <= notice_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_fire) begin
      release_entry <= notice_data[56:51];
    end
  end

  always_comb begin
    for (int e = 0; e < INFLIGHT_ENTRIES; e++) begin
      entry_release[e] = release_valid & (release_entry == ENTRY_W'(e));
    end
  end

  // Completion ready
  // One completion at a time: ready returns once the previous one was dropped or its entry released.
  logic completion_busy_next;

  assign completion_busy_next = (check_valid & ~check_go) | cpl_fire | read_start | walk_active |
                                notice_valid | skid_valid | release_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= ~mbist_active & ~completion_busy_next;
    end
  end

endmodule
