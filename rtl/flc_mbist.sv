// Memory BIST: March C- over all 11 macros, first with a solid background and then
// with a logical checkerboard (bit i of word a holds d ^ i[0] ^ a[0]). One address
// counter walks 0 to 255 and every bundle takes its own low bits, so the 64x256 and
// 128x64 macros are idle above their depth. Each macro's read data is compared two
// cycles after its read is issued, and any mismatch sets mbist_fail with mbist_done.
module flc_mbist (
  input  logic          clk,
  input  logic          rst,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail,
  output logic          mbist_active,
  output logic          mbist_clear,
  output logic          b256_sel,
  output logic          b256_ce,
  output logic          b256_we,
  output logic [7:0]    b256_addr,
  output logic [127:0]  b256_wdata,
  input  logic [1023:0] b256_rdata,
  output logic          b64_sel,
  output logic          b64_ce,
  output logic          b64_we,
  output logic [5:0]    b64_addr,
  output logic [255:0]  b64_wdata,
  input  logic [511:0]  b64_rdata,
  output logic          b128_sel,
  output logic          b128_ce,
  output logic          b128_we,
  output logic [6:0]    b128_addr,
  output logic [63:0]   b128_wdata,
  input  logic [63:0]   b128_rdata
);

  // Enable and its edges
  logic enable_seen;
  logic enable_last;
  logic start;

  flc_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (enable_seen)
  );

  assign start = enable_seen & ~enable_last;

  always_ff @(posedge clk) begin
    if (rst)
      enable_last <= 1'b0;
    else
      enable_last <= enable_seen;
  end

  // Both come straight from flops, so the functional ports stop two edges
  // after mbist_en rises, and the directory is cleared in the first cycle
  // that it is released.
  assign mbist_active = enable_seen & ~rst;
  assign mbist_clear = enable_last & ~enable_seen;

  // March sequencer
  logic       running;
  logic       background;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;

  logic op_read;
  logic op_data;
  logic down;
  logic next_down;
  logic last_op;
  logic last_address;
  logic last_element;
  logic finish;

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign op_read = (element == 3'd5) | (phase == 1'b0 & element != 3'd0);
  assign op_data = op_read ? (element == 3'd2 | element == 3'd4) : (element == 3'd1 | element == 3'd3);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last_op = (element == 3'd0) | (element == 3'd5) | phase;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign last_element = element == 3'd5;
  assign finish = running & last_op & last_address & last_element & background;

  always_ff @(posedge clk) begin
    if (rst || !enable_seen) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running) begin
      phase <= ~last_op;
      if (last_op && !last_address)
        address <= down ? address - 8'd1 : address + 8'd1;
      if (last_op && last_address && !last_element)
        element <= element + 3'd1;
      if (last_op && last_address && !last_element)
        address <= next_down ? 8'd255 : 8'd0;
      if (last_op && last_address && last_element) begin
        element <= 3'd0;
        address <= 8'd0;
        background <= 1'b1;
      end
      if (finish)
        running <= 1'b0;
    end
  end

  // Issue registers, one set for each bundle
  logic data_even;
  logic data_odd;

  assign data_even = op_data ^ (background & address[0]);
  assign data_odd = op_data ^ (background & ~address[0]);

  logic b256_even;
  logic b256_odd;
  logic b64_even;
  logic b64_odd;
  logic b128_even;
  logic b128_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      b256_ce <= 1'b0;
      b64_ce <= 1'b0;
      b128_ce <= 1'b0;
    end else begin
      b256_ce <= running;
      b64_ce <= running & (address[7:6] == 2'd0);
      b128_ce <= running & ~address[7];
    end
  end

  always_ff @(posedge clk) begin
    b256_we <= ~op_read;
    b256_addr <= address;
    b256_even <= data_even;
    b256_odd <= data_odd;
    b64_we <= ~op_read;
    b64_addr <= address[5:0];
    b64_even <= data_even;
    b64_odd <= data_odd;
    b128_we <= ~op_read;
    b128_addr <= address[6:0];
    b128_even <= data_even;
    b128_odd <= data_odd;
  end

  assign b256_sel = mbist_active;
  assign b64_sel = mbist_active;
  assign b128_sel = mbist_active;
  assign b256_wdata = {64{b256_odd, b256_even}};
  assign b64_wdata = {128{b64_odd, b64_even}};
  assign b128_wdata = {32{b128_odd, b128_even}};

  // Expected data, one cycle behind the issue to line up with rd_out
  logic b256_check;
  logic b64_check;
  logic b128_check;
  logic b256_expect_even;
  logic b256_expect_odd;
  logic b64_expect_even;
  logic b64_expect_odd;
  logic b128_expect_even;
  logic b128_expect_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      b256_check <= 1'b0;
      b64_check <= 1'b0;
      b128_check <= 1'b0;
    end else begin
      b256_check <= b256_ce & ~b256_we;
      b64_check <= b64_ce & ~b64_we;
      b128_check <= b128_ce & ~b128_we;
    end
  end

  always_ff @(posedge clk) begin
    b256_expect_even <= b256_even;
    b256_expect_odd <= b256_odd;
    b64_expect_even <= b64_even;
    b64_expect_odd <= b64_odd;
    b128_expect_even <= b128_even;
    b128_expect_odd <= b128_odd;
  end

  // Compare every macro
  logic [127:0] b256_expect;
  logic [255:0] b64_expect;
  logic [63:0]  b128_expect;
  logic [10:0]  mismatch_next;
  logic [10:0]  mismatch;

  assign b256_expect = {64{b256_expect_odd, b256_expect_even}};
  assign b64_expect = {128{b64_expect_odd, b64_expect_even}};
  assign b128_expect = {32{b128_expect_odd, b128_expect_even}};

  always_comb begin
    for (int i = 0; i < 8; i++)
      mismatch_next[i] = b256_check & (b256_rdata[128*i +: 128] != b256_expect);
    for (int i = 0; i < 2; i++)
      mismatch_next[8+i] = b64_check & (b64_rdata[256*i +: 256] != b64_expect);
    mismatch_next[10] = b128_check & (b128_rdata != b128_expect);
  end

  // Result, after the last compare has been registered
  logic       failed;
  logic [2:0] finish_delay;

  always_ff @(posedge clk) begin
    if (rst || !enable_seen) begin
      mismatch <= 11'd0;
      failed <= 1'b0;
      finish_delay <= 3'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mismatch <= mismatch_next;
      failed <= failed | (|mismatch);
      finish_delay <= {finish_delay[1:0], finish};
      if (finish_delay[2]) begin
        mbist_done <= 1'b1;
        mbist_fail <= failed | (|mismatch);
      end
    end
  end

endmodule
