// Bucket directory and the control of the bucket pipeline. An event or an ageing
// or flush operation reads its set in an odd slot (stage 1), chooses its way in
// stage 2 from the read data with forwarding from the pending result and from
// the events ahead of it, and carries that choice down to the insert stage,
// whose result is written back to the directory and the bucket store in the
// next even slot. An event of the same key as the event directly ahead enters
// in any slot and reads nothing, because its row and count are forwarded.
module flc_directory
  import flc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Event queue
  input  logic                 ev_valid,
  output logic                 ev_ready,
  input  logic                 ev_inval,
  input  logic [KEY_W-1:0]     ev_key,
  input  logic [RECORD_W-1:0]  ev_record,
  input  logic [SEQ_W-1:0]     ev_seq,

  // Match broadcast, which shows the youngest accepted event
  input  logic                 match_valid,
  input  logic [SEQ_W-1:0]     match_seq,

  // Configuration and status
  input  logic                 cfg_flush,
  input  logic                 cfg_age_enable,
  input  logic [15:0]          cfg_age_period,
  output logic                 flush_busy,
  input  logic                 mbist_active,
  input  logic                 mbist_clear,

  // Snapshot register of the stripe issue is occupied, or still waits for
  // its in-flight entry
  input  logic                 snap_busy,
  input  logic                 snap_waiting,

  // Bucket store
  output logic                 row_read,
  output logic [ROW_ID_W-1:0]  row_read_id,
  output logic                 row_write,
  output logic [ROW_ID_W-1:0]  row_write_id,

  // Insert stage
  output logic                 stage_valid,
  output logic                 stage_event,
  output logic [1:0]           stage_op,
  output logic [KEY_W-1:0]     stage_key,
  output logic [RECORD_W-1:0]  stage_record,
  output logic [SEQ_W-1:0]     stage_seq,
  output logic                 stage_forward_row,
  output logic                 stage_forward_count,
  output logic [COUNT_W-1:0]   stage_count,
  output logic [RECORDS-1:0]   stage_mask,
  output logic                 stage_issue,
  output logic [KEY_W-1:0]     stage_snap_key,
  output logic [COUNT_W-1:0]   stage_snap_count,
  output logic [RECORDS-1:0]   stage_snap_mask,
  output logic [1:0]           stage_snap_reason,
  output logic [SEQ_W-1:0]     stage_snap_seq,
  input  logic [COUNT_W-1:0]   insert_count,

  // Memory BIST port of the directory SRAM
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [SET_W-1:0]     bist_addr,
  input  logic [DIR_ROW_W-1:0] bist_wdata,
  output logic [DIR_ROW_W-1:0] bist_rdata
);

  // Stage records
  typedef struct packed {
    logic                valid;
    logic [1:0]          op;
    logic [KEY_W-1:0]    key;
    logic [RECORD_W-1:0] record;
    logic [SEQ_W-1:0]    seq;
    logic                forward;
    logic [WAY_W-1:0]    flush_way;
    logic [SEQ_W-1:0]    snap_seq;
    logic                absorb;
    logic                written;
  } lookup_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           op;
    logic [KEY_W-1:0]     key;
    logic [RECORD_W-1:0]  record;
    logic [SEQ_W-1:0]     seq;
    logic [WAY_W-1:0]     way;
    logic                 noop;
    logic                 read;
    logic                 fresh;
    logic                 issue;
    logic [KEY_W-1:0]     snap_key;
    logic [COUNT_W-1:0]   snap_count;
    logic [1:0]           snap_reason;
    logic [SEQ_W-1:0]     snap_seq;
    logic [COUNT_W-1:0]   count;
    logic [DIR_ROW_W-1:0] row;
  } work_t;

  function automatic logic [RECORDS-1:0] thermometer(input logic [COUNT_W-1:0] count);
    for (int i = 0; i < RECORDS; i++) begin
      thermometer[i] = COUNT_W'(i) < count;
    end
  endfunction

  function automatic logic is_event(input logic [1:0] op);
    is_event = (op == OP_DIRTY) | (op == OP_INVAL);
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [KEY_W-1:0] key);
    set_of = key[SET_W-1:0];
  endfunction

  // Stamps present among the valid ways of a row, by stamp value
  function automatic logic [3:0] row_stamps(input logic [DIR_ROW_W-1:0] row);
    way_t field;
    row_stamps = '0;
    for (int w = 0; w < WAYS; w++) begin
      field = row[w*WAY_BITS +: WAY_BITS];
      if (field.valid) begin
        row_stamps[field.stamp] = 1'b1;
      end
    end
  endfunction

  logic    freeze;
  logic    slot_odd;
  logic    produce5;
  lookup_t s2;
  work_t   s3;
  work_t   s4;
  work_t   s5;

  // Pending result, the newest copy of its set and of its bucket row
  logic                 result_valid;
  logic                 result_pending;
  logic                 result_fresh;
  logic [SET_W-1:0]     result_set;
  logic [WAY_W-1:0]     result_way;
  logic [DIR_ROW_W-1:0] result_row;
  logic [COUNT_W-1:0]   result_count;

  // Set state in flops
  logic [SETS-1:0]      set_valid;
  logic [SETS-1:0]      set_due;
  logic [SETS-1:0]      set_next;
  logic [SETS-1:0]      set_current;
  logic [STAMP_W-1:0]   epoch;

  // Slot parity
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_odd <= 1'b1;
    end else if (!freeze) begin
      slot_odd <= ~slot_odd;
    end
  end

  // Operation requests
  logic             op_request;
  logic [1:0]       op_kind;
  logic [SET_W-1:0] op_set;
  logic             flush_request;
  logic             age_request;
  logic             flush_pick_valid;
  logic [SET_W-1:0] flush_pick_set;
  logic [WAY_W-1:0] flush_way;
  logic [SETS-1:0]  flush_pending;
  logic             flush_done;
  logic             age_pick_valid;
  logic [SET_W-1:0] age_pick_set;
  logic [2:0]       age_cooldown;

  assign flush_request = flush_pick_valid;
  assign age_request = cfg_age_enable & age_pick_valid & (age_cooldown == '0);
  assign op_request = (flush_request | age_request) & ~mbist_active;
  assign op_kind = flush_request ? OP_FLUSH : OP_AGE;
  assign op_set = flush_request ? flush_pick_set : age_pick_set;

  // Stage 1: admission
  // A read entry needs an odd slot, an empty stage 2 and no other key of its
  // set at stages 3 and 4, whose results would not reach it in time. Results
  // from stage 5 reach it through the pending result.
  logic       forward_ok;
  logic       read_ok;
  logic       op_ok;
  logic       event_enter;
  logic       op_enter;
  logic       key_conflict;
  logic       set_conflict;
  logic [SEQ_W-1:0] last_seq;

  always_comb begin
    key_conflict = 1'b0;
    set_conflict = 1'b0;
    if (s3.valid & ~s3.noop) begin
      key_conflict = key_conflict | (set_of(s3.key) == set_of(ev_key)) & (s3.key != ev_key);
      set_conflict = set_conflict | (set_of(s3.key) == op_set);
    end
    if (s4.valid & ~s4.noop) begin
      key_conflict = key_conflict | (set_of(s4.key) == set_of(ev_key)) & (s4.key != ev_key);
      set_conflict = set_conflict | (set_of(s4.key) == op_set);
    end
  end

  assign forward_ok = s2.valid & (s2.key == ev_key) & ((s2.op == OP_DIRTY) | ((s2.op == OP_INVAL) & ev_inval));
  assign read_ok = slot_odd & ~s2.valid & ~key_conflict;
  assign op_ok = slot_odd & ~s2.valid & ~set_conflict;
  assign event_enter = ev_valid & ~freeze & ~op_request & ~mbist_active & (forward_ok | read_ok);
  assign op_enter = op_request & ~freeze & op_ok;
  assign ev_ready = event_enter;

  // The stage 2 choices between the pending result, the SRAM and an empty row
  // are made here from flops, to keep them off the way choice.
  logic [SET_W-1:0] enter_set;
  logic             enter_absorb;

  assign enter_set = op_enter ? op_set : set_of(ev_key);
  assign enter_absorb = produce5 ? (set_of(s5.key) == enter_set) : (result_valid & (result_set == enter_set));

  always_ff @(posedge clk) begin
    if (rst) begin
      s2 <= '0;
      last_seq <= '1;
    end else if (!freeze) begin
      s2.valid <= event_enter | op_enter;
      s2.absorb <= enter_absorb;
      s2.written <= set_valid[enter_set];
      if (event_enter) begin
        s2.op <= ev_inval ? OP_INVAL : OP_DIRTY;
        s2.key <= ev_key;
        s2.record <= ev_record;
        s2.seq <= ev_seq;
        s2.forward <= forward_ok;
        last_seq <= ev_seq;
      end else if (op_enter) begin
        s2.op <= op_kind;
        s2.key <= {{(KEY_W-SET_W){1'b0}}, op_set};
        s2.forward <= 1'b0;
        s2.flush_way <= flush_way;
        s2.snap_seq <= last_seq;
      end
    end
  end

  // Directory SRAM
  // Reads come from stage 1 in odd slots and the pending result is written in
  // even slots, so the two never meet.
  logic                 dir_read;
  logic                 dir_write;
  logic [DIR_ROW_W-1:0] dir_rdata;

  assign dir_read = (event_enter & ~forward_ok) | op_enter;
  assign dir_write = result_pending & ~slot_odd & ~freeze;

  flc_sram_128x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (dir_read | dir_write),
    .we         (dir_write),
    .addr       (dir_write ? result_set : (op_enter ? op_set : set_of(ev_key))),
    .wdata      (result_row),
    .rdata      (dir_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = dir_rdata;

  // Stage 2: way choice
  logic [SET_W-1:0]     set2;
  logic [DIR_ROW_W-1:0] base2;
  way_t                 fields [WAYS];
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_free;
  logic [WAYS-1:0]      way_due;
  logic [WAY_W-1:0]     hit_way;
  logic [WAY_W-1:0]     free_way;
  logic [WAY_W-1:0]     due_way;
  logic [WAY_W-1:0]     victim_way;
  logic [STAMP_W-1:0]   victim_age;
  logic [STAMP_W-1:0]   age;
  logic                 join3;
  logic                 join4;
  logic                 join5;
  work_t                choice;

  assign set2 = set_of(s2.key);

  // The pending result is newer than the SRAM, and the valid flag of a set
  // masks the random contents of a row that was never written. The way
  // flags are found for both sources side by side and chosen late.
  way_t            result_fields [WAYS];
  way_t            read_fields [WAYS];
  logic [WAYS-1:0] result_hit;
  logic [WAYS-1:0] read_hit;
  logic [WAYS-1:0] result_used;
  logic [WAYS-1:0] read_used;
  logic [WAYS-1:0] result_due;
  logic [WAYS-1:0] read_due;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      result_fields[w] = result_row[w*WAY_BITS +: WAY_BITS];
      read_fields[w] = dir_rdata[w*WAY_BITS +: WAY_BITS];
      result_used[w] = result_fields[w].valid;
      read_used[w] = s2.written & read_fields[w].valid;
      result_hit[w] = result_used[w] & (result_fields[w].tag == s2.key[KEY_W-1:SET_W]);
      read_hit[w] = read_used[w] & (read_fields[w].tag == s2.key[KEY_W-1:SET_W]);
      result_due[w] = result_used[w] & (result_fields[w].stamp == epoch - 2'd2);
      read_due[w] = read_used[w] & (read_fields[w].stamp == epoch - 2'd2);
    end
  end

  always_comb begin
    if (s2.absorb) begin
      base2 = result_row;
    end else if (s2.written) begin
      base2 = dir_rdata;
    end else begin
      base2 = '0;
    end
  end

  always_comb begin
    way_hit = s2.absorb ? result_hit : read_hit;
    way_free = s2.absorb ? ~result_used : ~read_used;
    way_due = s2.absorb ? result_due : read_due;
    for (int w = 0; w < WAYS; w++) begin
      fields[w] = base2[w*WAY_BITS +: WAY_BITS];
    end
    hit_way = '0;
    free_way = '0;
    due_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = WAY_W'(w);
      end
      if (way_free[w]) begin
        free_way = WAY_W'(w);
      end
      if (way_due[w]) begin
        due_way = WAY_W'(w);
      end
    end
    victim_way = '0;
    victim_age = epoch - fields[0].stamp;
    for (int w = 1; w < WAYS; w++) begin
      age = epoch - fields[w].stamp;
      if (age > victim_age) begin
        victim_way = WAY_W'(w);
        victim_age = age;
      end
    end
  end

  // Events ahead of this one with the same key own the way already. This
  // holds even where the pending result shows the way free, because a full
  // bucket frees its way and the event behind it takes the way back later.
  assign join3 = s3.valid & ~s3.noop & (s3.key == s2.key);
  assign join4 = s4.valid & ~s4.noop & (s4.key == s2.key);
  assign join5 = s5.valid & ~s5.noop & (s5.key == s2.key);

  always_comb begin
    choice = '0;
    choice.valid = s2.valid;
    choice.op = s2.op;
    choice.key = s2.key;
    choice.record = s2.record;
    choice.seq = s2.seq;
    choice.row = base2;
    choice.snap_seq = s2.snap_seq;
    if (is_event(s2.op) & (join3 | join4 | join5)) begin
      choice.way = join3 ? s3.way : (join4 ? s4.way : s5.way);
    end else if (s2.forward) begin
      // Directly behind an invalidate of the same key that found no bucket
      choice.noop = 1'b1;
    end else begin
      case (s2.op)
        OP_DIRTY: begin
          if (|way_hit) begin
            choice.way = hit_way;
            choice.read = 1'b1;
            choice.count = {1'b0, fields[hit_way].count};
          end else if (|way_free) begin
            choice.way = free_way;
            choice.fresh = 1'b1;
          end else begin
            choice.way = victim_way;
            choice.read = 1'b1;
            choice.fresh = 1'b1;
            choice.issue = 1'b1;
            choice.snap_key = {fields[victim_way].tag, set2};
            choice.snap_count = {1'b0, fields[victim_way].count};
            choice.snap_reason = REASON_EVICTED;
            choice.snap_seq = s2.seq - 1'b1;
          end
        end
        OP_INVAL: begin
          choice.way = hit_way;
          choice.read = |way_hit;
          choice.noop = ~|way_hit;
          choice.count = {1'b0, fields[hit_way].count};
        end
        OP_AGE: begin
          choice.way = due_way;
          choice.key = {fields[due_way].tag, set2};
          choice.read = |way_due;
          choice.noop = ~|way_due;
          choice.issue = 1'b1;
          choice.snap_key = {fields[due_way].tag, set2};
          choice.snap_count = {1'b0, fields[due_way].count};
          choice.snap_reason = REASON_AGED;
        end
        default: begin
          choice.way = s2.flush_way;
          choice.key = {fields[s2.flush_way].tag, set2};
          choice.read = fields[s2.flush_way].valid;
          choice.noop = ~fields[s2.flush_way].valid;
          choice.issue = 1'b1;
          choice.snap_key = {fields[s2.flush_way].tag, set2};
          choice.snap_count = {1'b0, fields[s2.flush_way].count};
          choice.snap_reason = REASON_FLUSH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3 <= '0;
    end else if (!freeze) begin
      s3 <= choice;
    end
  end

  // Stage 3: row read in an odd slot
  assign row_read = s3.valid & s3.read & ~freeze;
  assign row_read_id = {s3.way, set_of(s3.key)};

  logic [RECORDS-1:0] mask4;
  logic [RECORDS-1:0] snap_mask4;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4 <= '0;
      mask4 <= '0;
      snap_mask4 <= '0;
    end else if (!freeze) begin
      s4 <= s3;
      mask4 <= s3.fresh ? '0 : thermometer(s3.count);
      snap_mask4 <= thermometer(s3.snap_count);
    end
  end

  // Stage 4: row and set forwarding choices for the insert stage
  logic [ROW_ID_W-1:0] id4;
  logic [ROW_ID_W-1:0] id5;
  logic                forward4;
  logic [COUNT_W-1:0]  count5;
  logic                forward5;
  logic                absorb4;
  logic                absorb5;
  logic                need_snap5;
  logic [RECORDS-1:0]  mask5;
  logic [RECORDS-1:0]  snap_mask5;

  assign id4 = {s4.way, set_of(s4.key)};
  assign id5 = {s5.way, set_of(s5.key)};
  assign produce5 = s5.valid & ~s5.noop;
  assign count5 = s5.fresh ? '0 : (forward5 ? result_count : s5.count);

  always_comb begin
    if (produce5) begin
      forward4 = id5 == id4;
      absorb4 = set_of(s5.key) == set_of(s4.key);
    end else begin
      forward4 = result_valid & ({result_way, result_set} == id4);
      absorb4 = result_valid & (result_set == set_of(s4.key));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5 <= '0;
      forward5 <= 1'b0;
      absorb5 <= 1'b0;
      mask5 <= '0;
      snap_mask5 <= '0;
    end else if (!freeze) begin
      s5 <= s4;
      forward5 <= forward4;
      absorb5 <= absorb4;
      mask5 <= mask4;
      snap_mask5 <= snap_mask4;
    end
  end

  // Stage 5: the insert network runs, the directory row takes its count
  // An insert into a row of 15 records may fill it and needs the snapshot
  // register, so it waits while that register is busy. The count is exact
  // here, which keeps the event behind a full bucket from waiting. Anything
  // else waits while a snapshot has not yet transferred, because an event
  // applied before the transfer would leave the in-flight history before the
  // new entry could take its younger events from it.
  assign need_snap5 = s5.issue | ((s5.op == OP_DIRTY) & (count5 == COUNT_W'(RECORDS - 1)));
  assign freeze = (produce5 & need_snap5 & snap_busy) | (s5.valid & snap_waiting);
  assign stage_valid = produce5 & ~freeze;
  assign stage_event = s5.valid & is_event(s5.op) & ~freeze;
  assign stage_op = s5.op;
  assign stage_key = s5.key;
  assign stage_record = s5.record;
  assign stage_seq = s5.seq;
  assign stage_forward_row = forward5;
  assign stage_forward_count = forward5 & ~s5.fresh;
  assign stage_count = s5.fresh ? '0 : s5.count;
  assign stage_mask = mask5;
  assign stage_issue = s5.issue;
  assign stage_snap_key = s5.snap_key;
  assign stage_snap_count = s5.snap_count;
  assign stage_snap_mask = snap_mask5;
  assign stage_snap_reason = s5.snap_reason;
  assign stage_snap_seq = s5.snap_seq;

  logic [DIR_ROW_W-1:0] base5;
  logic [DIR_ROW_W-1:0] row5;
  way_t                 old5;
  way_t                 new5;

  always_comb begin
    if (absorb5) begin
      base5 = result_row;
    end else begin
      base5 = s5.row;
    end
    old5 = base5[s5.way*WAY_BITS +: WAY_BITS];
    new5.tag = s5.key[KEY_W-1:SET_W];
    new5.valid = insert_count != '0;
    new5.count = insert_count[3:0];
    new5.stamp = (count5 == '0) ? epoch : old5.stamp;
    // We write the way through constant selects. A variable part-select on the
    // left becomes a select with a negative start in a netlist written from
    // this RTL, and the bench simulator reads that start as zero, which loses
    // the new field for ways 1 to 3.
    row5 = base5;
    for (int w = 0; w < WAYS; w++) begin
      if (s5.way == WAY_W'(w)) begin
        row5[w*WAY_BITS +: WAY_BITS] = new5;
      end
    end
  end

  // Stage 6: write-back in the next even slot
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      result_valid <= 1'b0;
      result_pending <= 1'b0;
      result_fresh <= 1'b0;
      result_set <= '0;
      result_way <= '0;
      result_row <= '0;
      result_count <= '0;
    end else begin
      result_fresh <= stage_valid;
      if (stage_valid) begin
        result_valid <= 1'b1;
        result_pending <= 1'b1;
        result_set <= set_of(s5.key);
        result_way <= s5.way;
        result_row <= row5;
        result_count <= insert_count;
      end else if (dir_write) begin
        result_pending <= 1'b0;
      end
    end
  end

  assign row_write = dir_write;
  assign row_write_id = {result_way, result_set};

  // Set valid flags
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      set_valid <= '0;
    end else if (dir_write) begin
      set_valid[result_set] <= 1'b1;
    end
  end

  // Epoch counter
  // A result reaches the per-set summary two cycles after the insert stage,
  // first as the set of stamps it holds and then relative to the epoch. The
  // epoch does not advance while either step holds a due stamp.
  logic [19:0]      tick;
  logic             tick_done;
  logic             advance;
  logic [3:0]       fresh_stamps;
  logic             update_valid;
  logic [SET_W-1:0] update_set;
  logic [3:0]       update_stamps;

  logic             advance_armed;

  // The advance is armed one cycle ahead from the whole summary, and a
  // result on its way to the summary can still hold it back.
  assign fresh_stamps = row_stamps(result_row);
  assign advance = advance_armed
                 & ~(result_fresh & fresh_stamps[epoch - 2'd2])
                 & ~(update_valid & update_stamps[epoch - 2'd2]);

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      advance_armed <= 1'b0;
    end else begin
      advance_armed <= cfg_age_enable & tick_done & ~advance & ~|set_due
                     & ~(result_fresh & fresh_stamps[epoch - 2'd2])
                     & ~(update_valid & update_stamps[epoch - 2'd2]);
    end
  end

  // The tick restarts at 1, so the compare needs no adder and an epoch still
  // lasts AGE_PERIOD x 16 cycles. The compare is not an exact match because
  // AGE_PERIOD can be lowered below the count already reached.
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      tick <= 20'd1;
      tick_done <= 1'b0;
      epoch <= '0;
    end else if (advance) begin
      tick <= 20'd1;
      tick_done <= 1'b0;
      epoch <= epoch + 1'b1;
    end else if (cfg_age_enable & ~tick_done) begin
      tick <= tick + 1'b1;
      tick_done <= tick[19:4] >= cfg_age_period;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      update_valid <= 1'b0;
      update_set <= '0;
      update_stamps <= '0;
    end else begin
      update_valid <= result_fresh;
      update_set <= result_set;
      update_stamps <= fresh_stamps;
    end
  end

  // Per-set ageing summary, kept exact from every directory result
  logic [2:0] summary_now;
  logic [2:0] summary_advanced;
  logic [2:0] summary;

  assign summary_now = {update_stamps[epoch - 2'd2], update_stamps[epoch - 2'd1], update_stamps[epoch]};
  assign summary_advanced = {update_stamps[epoch - 2'd1], update_stamps[epoch], update_stamps[epoch + 2'd1]};
  assign summary = advance ? summary_advanced : summary_now;

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      set_due <= '0;
      set_next <= '0;
      set_current <= '0;
    end else begin
      if (advance) begin
        set_due <= set_next;
        set_next <= set_current;
        set_current <= '0;
      end
      if (update_valid) begin
        set_due[update_set] <= summary[2];
        set_next[update_set] <= summary[1];
        set_current[update_set] <= summary[0];
      end
    end
  end

  // Ageing requests
  // After an ageing operation enters, the next request waits until its result
  // has reached the summary, so a set is not aged twice for one due bucket.
  logic             due_found;
  logic [SET_W-1:0] due_set;

  always_comb begin
    due_found = 1'b0;
    due_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (set_due[s]) begin
        due_found = 1'b1;
        due_set = SET_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      age_pick_valid <= 1'b0;
      age_pick_set <= '0;
      age_cooldown <= '0;
    end else begin
      age_pick_valid <= due_found;
      age_pick_set <= due_set;
      if (op_enter & (op_kind == OP_AGE)) begin
        age_cooldown <= 3'd7;
      end else if (age_cooldown != '0) begin
        age_cooldown <= age_cooldown - 1'b1;
      end
    end
  end

  // Flush start
  // Events accepted before the request are still in the intake, so the walk
  // starts only when the youngest of them has entered the pipeline. It waits
  // two cycles first, the longest that an accepted event takes to reach the
  // broadcast.
  logic             broadcast_seen;
  logic [SEQ_W-1:0] broadcast_seq;
  logic [1:0]       flush_delay;
  logic             flush_waiting;
  logic [SEQ_W-1:0] flush_target;
  logic             flush_start;

  assign flush_start = flush_waiting & (~broadcast_seen | (last_seq == flush_target));

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      broadcast_seen <= 1'b0;
      broadcast_seq <= '0;
      flush_delay <= '0;
      flush_waiting <= 1'b0;
      flush_target <= '0;
    end else begin
      if (match_valid) begin
        broadcast_seen <= 1'b1;
        broadcast_seq <= match_seq;
      end
      if (cfg_flush) begin
        flush_delay <= 2'd3;
      end else if (flush_delay != '0) begin
        flush_delay <= flush_delay - 1'b1;
      end
      if (flush_delay == 2'd1) begin
        flush_waiting <= 1'b1;
        flush_target <= broadcast_seq;
      end else if (flush_start) begin
        flush_waiting <= 1'b0;
      end
    end
  end

  // Flush walk
  // A flush visits every way of every set that held a bucket when it was
  // requested, including sets of operations still in the pipeline.
  logic [SETS-1:0]  occupied;
  logic             pending_found;
  logic [SET_W-1:0] pending_set;

  always_comb begin
    occupied = set_due | set_next | set_current;
    if (result_valid) begin
      occupied[result_set] = 1'b1;
    end
    if (update_valid) begin
      occupied[update_set] = 1'b1;
    end
    if (s2.valid) begin
      occupied[set2] = 1'b1;
    end
    if (s3.valid) begin
      occupied[set_of(s3.key)] = 1'b1;
    end
    if (s4.valid) begin
      occupied[set_of(s4.key)] = 1'b1;
    end
    if (s5.valid) begin
      occupied[set_of(s5.key)] = 1'b1;
    end
    pending_found = 1'b0;
    pending_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (flush_pending[s]) begin
        pending_found = 1'b1;
        pending_set = SET_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      flush_pending <= '0;
      flush_pick_valid <= 1'b0;
      flush_pick_set <= '0;
      flush_way <= '0;
      flush_done <= 1'b0;
    end else begin
      // The walk stays on one set until its last way has entered. The set's
      // pending flag is cleared a cycle later, and only then is the next set
      // picked.
      flush_done <= 1'b0;
      if (~flush_pick_valid & ~flush_done) begin
        flush_pick_valid <= pending_found;
        flush_pick_set <= pending_set;
      end
      if (flush_done) begin
        flush_pending[flush_pick_set] <= 1'b0;
      end
      if (op_enter & (op_kind == OP_FLUSH)) begin
        flush_way <= flush_way + 1'b1;
        if (flush_way == WAY_W'(WAYS - 1)) begin
          flush_done <= 1'b1;
          flush_pick_valid <= 1'b0;
        end
      end
      if (flush_start) begin
        flush_pending <= flush_pending | occupied;
      end
    end
  end

  assign flush_busy = (|flush_pending)
                    | (flush_delay != '0)
                    | flush_waiting
                    | (s2.valid & (s2.op == OP_FLUSH))
                    | (s3.valid & (s3.op == OP_FLUSH))
                    | (s4.valid & (s4.op == OP_FLUSH))
                    | (s5.valid & (s5.op == OP_FLUSH));

endmodule
