// Bucket rows in eight SRAMs, group A (ways 0 and 1) and group B (ways 2 and 3)
module flc_bucket_store
  import flc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  read,
  input  logic [ROW_ID_W-1:0]   read_id,
  input  logic                  write,
  input  logic [ROW_ID_W-1:0]   write_id,
  input  logic [ROW_W-1:0]      write_row,
  output logic [ROW_W-1:0]      read_row,

  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [ROW_ADDR_W-1:0] bist_addr,
  input  logic [SLICE_W-1:0]    bist_wdata,
  output logic [2*ROW_W-1:0]    bist_rdata
);

  // A row ID is {way, set}: way bit 1 picks the group, the rest is the address
  logic                  read_group;
  logic                  write_group;
  logic [ROW_ADDR_W-1:0] read_address;
  logic [ROW_ADDR_W-1:0] write_address;

  assign read_group = read_id[ROW_ID_W-1];
  assign write_group = write_id[ROW_ID_W-1];
  assign read_address = read_id[ROW_ADDR_W-1:0];
  assign write_address = write_id[ROW_ADDR_W-1:0];

  // SRAMs, index g*SLICES + k for column k of group g
  logic [SLICE_W-1:0] rdata [2*SLICES];

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic ce;
    logic we;
    logic [ROW_ADDR_W-1:0] address;

    assign we = write & (write_group == 1'(g));
    assign ce = we | (read & (read_group == 1'(g)));
    assign address = we ? write_address : read_address;

    for (genvar k = 0; k < SLICES; k++) begin : g_column
      flc_sram_256x128 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (ce),
        .we         (we),
        .addr       (address),
        .wdata      (write_row[k*SLICE_W +: SLICE_W]),
        .rdata      (rdata[g*SLICES+k]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
      );

      assign bist_rdata[(g*SLICES+k)*SLICE_W +: SLICE_W] = rdata[g*SLICES+k];
    end
  end

  // Read register next to the SRAMs, loaded in the cycle after a read
  logic capture;
  logic capture_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      capture_group <= 1'b0;
    end else begin
      capture <= read;
      capture_group <= read_group;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int k = 0; k < SLICES; k++) begin
        read_row[k*SLICE_W +: SLICE_W] <= capture_group ? rdata[SLICES+k] : rdata[k];
      end
    end
  end

endmodule
