// Stripe issue: holds one snapshot, hands it to the in-flight store, which
// names its stripe tag, and sends it as a descriptor of a header and four
// record beats. The snapshot register is free again once its last record beat
// is in the output register.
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

  // Snapshot register
  logic                    held;
  logic                    handed;
  logic [1:0]              reason;
  logic [STRIPE_TAG_W-1:0] tag;
  logic [2:0]              beat;

  logic                    handshake;
  logic                    output_free;
  logic                    send;
  logic [STRIPE_TAG_W-1:0] header_tag;
  logic [127:0]            beat_data;

  assign snap_valid = held & ~handed;
  assign handshake = snap_valid & snap_ready;
  assign output_free = ~desc_valid | desc_ready;
  assign send = held & output_free & (handed | handshake);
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
      if (send) begin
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

  // Output register at the pins
  logic output_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      desc_last <= 1'b0;
      desc_data <= '0;
      output_flush <= 1'b0;
      stripe_sent <= 1'b0;
    end else begin
      stripe_sent <= desc_valid & desc_ready & desc_last;
      if (send) begin
        desc_valid <= 1'b1;
        desc_last <= beat == 3'(BEATS - 1);
        desc_data <= beat_data;
        output_flush <= reason == REASON_FLUSH;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  assign busy = held;
  assign waiting = snap_valid & ~snap_ready;
  assign flush_busy = (held & (reason == REASON_FLUSH)) | (desc_valid & output_flush);

endmodule
