// Stripe issue: holds one snapshot, hands it to the in-flight store, which
// names its stripe tag, and sends it as a descriptor of a header and four
// record beats. Beats go through two beat registers used in turn, and the pins
// show the one that a registered pointer selects, so desc_ready reaches only
// the pointer and the valid flags. The snapshot register is free again once
// its last record beat is in a beat register.
module flc_stripe_issue
  import flc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Snapshot from the insert stage
  input  logic                    capture,
  input  logic                    load,
  input  logic [KEY_W-1:0]        load_key,
  input  logic [COUNT_W-1:0]      load_count,
  input  logic [1:0]              load_reason,
  input  logic [SEQ_W-1:0]        load_seq,
  input  logic [ROW_W-1:0]        load_records,
  output logic                    busy,
  output logic                    waiting,
  output logic                    flush_busy,
  output logic                    stripe_sent,

  // In-flight store
  input  logic [STRIPE_TAG_W-1:0] free_tag,
  output logic                    snap_valid,
  input  logic                    snap_ready,
  output logic [KEY_W-1:0]        snap_key,
  output logic [COUNT_W-1:0]      snap_count,
  output logic [ROW_W-1:0]        snap_records,
  output logic [SEQ_W-1:0]        snap_seq,

  // Descriptor stream
  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [127:0]            desc_data,
  output logic                    desc_last
);

  localparam int BEATS = 5;
  localparam int POINTER_COPIES = 8;
  localparam int SLICE = 128 / POINTER_COPIES;

  // Snapshot register
  logic                    held;
  logic                    handed;
  logic [1:0]              reason;
  logic [STRIPE_TAG_W-1:0] tag;
  logic [2:0]              beat;

  // Beat registers
  logic [1:0][127:0]       beat_store;
  logic [1:0]              beat_last;
  logic [1:0]              beat_flush;
  logic [1:0]              beat_full;
  logic                    fill_pointer;
  logic [POINTER_COPIES-1:0] read_pointer;

  logic                    handshake;
  logic                    fill;
  logic                    taken;
  logic [1:0]              full_next;
  logic [STRIPE_TAG_W-1:0] header_tag;
  logic [127:0]            beat_data;

  assign snap_valid = held & ~handed;
  assign handshake = snap_valid & snap_ready;
  assign fill = held & (handed | handshake) & ~beat_full[fill_pointer];
  assign header_tag = handed ? tag : free_tag;

  always_comb begin
    case (beat)
      3'd1: beat_data = snap_records[127:0];
      3'd2: beat_data = snap_records[255:128];
      3'd3: beat_data = snap_records[383:256];
      3'd4: beat_data = snap_records[511:384];
      default: beat_data = {97'd0, reason, snap_count, header_tag, snap_key};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      handed <= 1'b0;
      beat <= '0;
    end else if (load) begin
      held <= 1'b1;
      handed <= 1'b0;
      beat <= '0;
    end else begin
      if (handshake) begin
        handed <= 1'b1;
      end
      if (fill) begin
        beat <= beat + 1'b1;
        if (beat == 3'(BEATS - 1)) begin
          held <= 1'b0;
          handed <= 1'b0;
          beat <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snap_key <= load_key;
      snap_count <= load_count;
      reason <= load_reason;
      snap_seq <= load_seq;
      snap_records <= load_records;
    end
    if (handshake) begin
      tag <= free_tag;
    end
  end

  // Beat register load
  // The enable comes from flops only. A register whose beat transferred in
  // cycle T shows empty in T+1 and is reloaded at the end of T+1, while the
  // other register is at the pins, so beats still go out back to back.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_store <= '0;
      beat_last <= '0;
      beat_flush <= '0;
      fill_pointer <= 1'b0;
    end else if (fill) begin
      beat_store[fill_pointer] <= beat_data;
      beat_last[fill_pointer] <= beat == 3'(BEATS - 1);
      beat_flush[fill_pointer] <= reason == REASON_FLUSH;
      fill_pointer <= ~fill_pointer;
    end
  end

  // Transfer at the pins
  assign taken = desc_valid & desc_ready;
  assign full_next[0] = (beat_full[0] & ~(taken & ~read_pointer[0])) | (fill & ~fill_pointer);
  assign full_next[1] = (beat_full[1] & ~(taken & read_pointer[0])) | (fill & fill_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= '0;
      read_pointer <= '0;
      desc_valid <= 1'b0;
      stripe_sent <= 1'b0;
    end else begin
      beat_full <= full_next;
      if (taken) begin
        read_pointer <= ~read_pointer;
      end
      desc_valid <= |full_next;
      stripe_sent <= taken & desc_last;
    end
  end

  // The pins see one 2:1 multiplexer after the beat registers. The output
  // delay of 55% of the period leaves about 460 ps after the clock edge for
  // clock to output, this level and the wire. The pointer is kept in equal
  // copies, each selecting 16 bits, to keep its fan-out tree short.
  always_comb begin
    for (int part = 0; part < POINTER_COPIES; part++) begin
      desc_data[part*SLICE +: SLICE] = beat_store[read_pointer[part]][part*SLICE +: SLICE];
    end
  end
  assign desc_last = beat_last[read_pointer[0]];

  assign busy = held;
  assign waiting = snap_valid & ~snap_ready;
  assign flush_busy = (held & (reason == REASON_FLUSH)) | (|(beat_full & beat_flush));

endmodule
