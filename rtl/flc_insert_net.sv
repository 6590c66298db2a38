// Insert network: one insert or delete into the sorted bucket row per cycle.
// The row comes from the bucket store's read register or, for the same bucket
// as the last result, from the network's own row register, and the result goes
// back to that register, which is also the write data of the bucket store. Only
// the repeat flag and the full flag cross the whole row inside the loop.
module flc_insert_net
  import flc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Stage 5 from the directory
  input  logic                stage_valid,
  input  logic                stage_event,
  input  logic [1:0]          stage_op,
  input  logic [KEY_W-1:0]    stage_key,
  input  logic [RECORD_W-1:0] stage_record,
  input  logic [SEQ_W-1:0]    stage_seq,
  input  logic                stage_forward_row,
  input  logic                stage_forward_count,
  input  logic [COUNT_W-1:0]  stage_count,
  input  logic [RECORDS-1:0]  stage_mask,
  input  logic                stage_issue,
  input  logic [KEY_W-1:0]    stage_snap_key,
  input  logic [COUNT_W-1:0]  stage_snap_count,
  input  logic [RECORDS-1:0]  stage_snap_mask,
  input  logic [1:0]          stage_snap_reason,
  input  logic [SEQ_W-1:0]    stage_snap_seq,
  output logic [COUNT_W-1:0]  insert_count,

  // Bucket store
  input  logic [ROW_W-1:0]    read_row,
  output logic [ROW_W-1:0]    write_row,

  // Snapshot towards the stripe issue
  output logic                snap_capture,
  output logic                snap_load,
  output logic [KEY_W-1:0]    snap_key,
  output logic [COUNT_W-1:0]  snap_count,
  output logic [1:0]          snap_reason,
  output logic [SEQ_W-1:0]    snap_seq,
  output logic [ROW_W-1:0]    snap_records,

  // Applied events and counter pulse
  output logic                applied_valid,
  output logic [SEQ_W-1:0]    applied_seq,
  output logic                repeat_absorbed
);

  // Count and valid mask of the row register
  logic [RECORDS-1:0] row_mask;
  logic [COUNT_W-1:0] row_count;
  logic [RECORDS-1:0] mask;
  logic [COUNT_W-1:0] count;

  assign mask = stage_forward_count ? row_mask : stage_mask;
  assign count = stage_forward_count ? row_count : stage_count;

  // Slices
  logic [SLICES-1:0]   less_last;
  logic [SLICES-1:0]   equal_any;
  logic [RECORD_W-1:0] record_first [SLICES];
  logic [RECORD_W-1:0] record_last [SLICES];
  logic [ROW_W-1:0]    base_row;
  logic [ROW_W-1:0]    result_row;
  logic                repeat_any;

  assign repeat_any = |equal_any;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    flc_insert_slice u_slice (
      .clk          (clk),
      .load         (stage_valid),
      .forward_row  (stage_forward_row),
      .read_row     (read_row[k*SLICE_W +: SLICE_W]),
      .mask         (mask[k*SLICE_RECORDS +: SLICE_RECORDS]),
      .op           (stage_op),
      .record       (stage_record),
      .less_left    ((k == 0) ? 1'b1 : less_last[(k + SLICES - 1) % SLICES]),
      .record_left  ((k == 0) ? '0 : record_last[(k + SLICES - 1) % SLICES]),
      .record_right ((k == SLICES - 1) ? '0 : record_first[(k + 1) % SLICES]),
      .repeat_any   (repeat_any),
      .less_last    (less_last[k]),
      .equal_any    (equal_any[k]),
      .record_first (record_first[k]),
      .record_last  (record_last[k]),
      .base_row     (base_row[k*SLICE_W +: SLICE_W]),
      .result_row   (result_row[k*SLICE_W +: SLICE_W]),
      .row          (write_row[k*SLICE_W +: SLICE_W])
    );
  end

  // Fill count and validity
  logic               full;
  logic [RECORDS-1:0] mask_next;

  assign full = (stage_op == OP_DIRTY) & ~repeat_any & mask[RECORDS-2];

  always_comb begin
    case (stage_op)
      OP_DIRTY: begin
        if (full) begin
          insert_count = '0;
          mask_next = '0;
        end else if (repeat_any) begin
          insert_count = count;
          mask_next = mask;
        end else begin
          insert_count = count + 1'b1;
          mask_next = {mask[RECORDS-2:0], 1'b1};
        end
      end
      OP_INVAL: begin
        if (repeat_any) begin
          insert_count = count - 1'b1;
          mask_next = {1'b0, mask[RECORDS-1:1]};
        end else begin
          insert_count = count;
          mask_next = mask;
        end
      end
      default: begin
        insert_count = '0;
        mask_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_mask <= '0;
      row_count <= '0;
    end else if (stage_valid) begin
      row_mask <= mask_next;
      row_count <= insert_count;
    end
  end

  // Snapshot of a full row, or of the row before an eviction, ageing or flush.
  // Records at or past the count are cleared here, because the row holds stale
  // records beyond its count.
  logic [ROW_W-1:0] issue_records;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      issue_records[i*RECORD_W +: RECORD_W] = stage_snap_mask[i] ? base_row[i*RECORD_W +: RECORD_W] : '0;
    end
  end

  // The snapshot register takes its data on every operation that may need
  // it, which is known early, and the late full flag only marks it as taken.
  assign snap_capture = stage_valid & (stage_issue | ((stage_op == OP_DIRTY) & mask[RECORDS-2]));
  assign snap_load = stage_valid & (stage_issue | full);
  assign snap_key = stage_issue ? stage_snap_key : stage_key;
  assign snap_count = stage_issue ? stage_snap_count : COUNT_W'(RECORDS);
  assign snap_reason = stage_issue ? stage_snap_reason : REASON_FULL;
  assign snap_seq = stage_issue ? stage_snap_seq : stage_seq;
  assign snap_records = stage_issue ? issue_records : result_row;

  // Applied events
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_valid <= 1'b0;
      applied_seq <= '0;
      repeat_absorbed <= 1'b0;
    end else begin
      applied_valid <= stage_event;
      applied_seq <= stage_seq;
      repeat_absorbed <= stage_valid & (stage_op == OP_DIRTY) & repeat_any;
    end
  end

endmodule
