// Four record positions of the insert network and their part of the row register
module flc_insert_slice
  import flc_pkg::*;
(
  input  logic                     clk,
  input  logic                     load,
  input  logic                     forward_row,
  input  logic [SLICE_W-1:0]       read_row,
  input  logic [SLICE_RECORDS-1:0] mask,
  input  logic [1:0]               op,
  input  logic [RECORD_W-1:0]      record,
  input  logic                     less_left,
  input  logic [RECORD_W-1:0]      record_left,
  input  logic [RECORD_W-1:0]      record_right,
  input  logic                     repeat_any,
  output logic                     less_last,
  output logic                     equal_any,
  output logic [RECORD_W-1:0]      record_first,
  output logic [RECORD_W-1:0]      record_last,
  output logic [SLICE_W-1:0]       base_row,
  output logic [SLICE_W-1:0]       result_row,
  output logic [SLICE_W-1:0]       row
);

  logic [RECORD_W-1:0]      base [SLICE_RECORDS];
  logic [RECORD_W-1:0]      result [SLICE_RECORDS];
  logic [SLICE_RECORDS-1:0] less;
  logic [SLICE_RECORDS-1:0] equal;
  logic [PAGE_W-1:0]        page;

  assign page = record[RECORD_W-1:FRAME_W];
  assign base_row = forward_row ? row : read_row;

  // Position compares
  always_comb begin
    for (int i = 0; i < SLICE_RECORDS; i++) begin
      base[i] = base_row[i*RECORD_W +: RECORD_W];
      less[i] = mask[i] & (base[i][RECORD_W-1:FRAME_W] < page);
      equal[i] = mask[i] & (base[i][RECORD_W-1:FRAME_W] == page);
    end
  end

  assign less_last = less[SLICE_RECORDS-1];
  assign equal_any = |equal;
  assign record_first = base[0];
  assign record_last = base[SLICE_RECORDS-1];

  // Each position keeps its record, takes the new one or takes a neighbour's.
  // Because the row is sorted, less is a thermometer code and the left
  // neighbour's flag marks the insert point.
  logic                less_previous;
  logic [RECORD_W-1:0] record_previous;
  logic [RECORD_W-1:0] record_next;

  always_comb begin
    for (int i = 0; i < SLICE_RECORDS; i++) begin
      less_previous = (i == 0) ? less_left : less[(i + SLICE_RECORDS - 1) % SLICE_RECORDS];
      record_previous = (i == 0) ? record_left : base[(i + SLICE_RECORDS - 1) % SLICE_RECORDS];
      record_next = (i == SLICE_RECORDS - 1) ? record_right : base[(i + 1) % SLICE_RECORDS];
      if (op == OP_DIRTY) begin
        if (less[i]) begin
          result[i] = base[i];
        end else if (equal[i] | less_previous) begin
          result[i] = record;
        end else if (repeat_any) begin
          result[i] = base[i];
        end else begin
          result[i] = record_previous;
        end
      end else if (op == OP_INVAL) begin
        if (less[i] | ~repeat_any) begin
          result[i] = base[i];
        end else begin
          result[i] = record_next;
        end
      end else begin
        result[i] = base[i];
      end
      result_row[i*RECORD_W +: RECORD_W] = result[i];
    end
  end

  // Row register, the write data and the forwarded row
  always_ff @(posedge clk) begin
    if (load) begin
      row <= result_row;
    end
  end

endmodule
