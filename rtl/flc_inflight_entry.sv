// One in-flight stripe entry: key, record pages and per-record state in flops, matched every cycle
module flc_inflight_entry
  import flc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Life cycle
  input  logic                      reserve,
  input  logic                      load,
  input  logic                      load_state_valid,
  input  logic                      release_entry,
  input  logic [KEY_W-1:0]          load_key,
  input  logic [COUNT_W-1:0]        load_count,
  input  logic [RECORDS*PAGE_W-1:0] load_pages,
  input  logic [RECORDS*2-1:0]      load_state,

  // Registered match broadcast
  input  logic                      match_valid,
  input  logic                      match_inval,
  input  logic [KEY_W-1:0]          match_key,
  input  logic [PAGE_W-1:0]         match_page,

  // State
  output logic                      busy,
  output logic                      live,
  output logic [1:0]                generation,
  output logic [KEY_W-1:0]          key,
  output logic [COUNT_W-1:0]        count,
  input  logic [3:0]                select_record,
  output logic [1:0]                selected_state
);

  localparam logic [1:0] STATE_STAYS_DIRTY = 2'd1;
  localparam logic [1:0] STATE_DROPPED = 2'd2;

  // Ownership and generation
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      live <= 1'b0;
      generation <= 2'd0;
    end else begin
      if (reserve) begin
        busy <= 1'b1;
      end else if (release_entry) begin
        busy <= 1'b0;
      end
      if (load) begin
        live <= 1'b1;
      end else if (release_entry) begin
        live <= 1'b0;
      end
      if (release_entry) begin
        generation <= generation + 2'd1;
      end
    end
  end

  // Key and pages
  // These flops change only at the snapshot, so they sit behind their own clock gate.
  logic                      bank_clk;
  logic [RECORDS*PAGE_W-1:0] pages;

  flc_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    key <= load_key;
    count <= load_count;
    pages <= load_pages;
  end

  // Match
  logic                 key_hit;
  logic [RECORDS-1:0]   record_hit;
  logic [1:0]           match_state;
  logic [RECORDS*2-1:0] state;

  assign key_hit = live & match_valid & (key == match_key);
  assign match_state = match_inval ? STATE_DROPPED : STATE_STAYS_DIRTY;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      record_hit[i] = key_hit & (pages[i*PAGE_W +: PAGE_W] == match_page);
    end
  end

  // Per-record state, youngest event decides
  // The state of the older events arrives one cycle after the key and pages, when the entry already
  // matches, so a hit in that cycle is younger and wins.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (record_hit[i]) begin
        state[2*i +: 2] <= match_state;
      end else if (load_state_valid) begin
        state[2*i +: 2] <= load_state[2*i +: 2];
      end
    end
  end

  assign selected_state = state[2*select_record +: 2];

endmodule
