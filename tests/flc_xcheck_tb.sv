// Four-state check from power-up that no control output of the flush coalescer is unknown, with an optional memory BIST run
`timescale 1ns/1fs

module flc_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime CORE_RESET_NS = 40.0;
  localparam int CORE_RESET_CYCLES = 36;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_ACT_EDGE = 4;
  localparam int APB_ACT_EDGE = 3;
  localparam realtime SAMPLE_DELAY = 0.010;
  localparam int REPORT_LIMIT = 20;

  int run_cycles = 600;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         dirty_valid;
  logic         dirty_ready;
  logic [63:0]  dirty_event;
  logic         inval_valid;
  logic         inval_ready;
  logic [63:0]  inval_event;
  logic         notice_valid;
  logic         notice_ready;
  logic [63:0]  notice_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         desc_last;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic         shift_clk0;
  logic         shift_clk1;
  logic         shift_clk2;
  logic         shift_clk3;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  flc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .dirty_valid  (dirty_valid),
    .dirty_ready  (dirty_ready),
    .dirty_event  (dirty_event),
    .inval_valid  (inval_valid),
    .inval_ready  (inval_ready),
    .inval_event  (inval_event),
    .notice_valid (notice_valid),
    .notice_ready (notice_ready),
    .notice_data  (notice_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_last    (desc_last),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .shift_clk0   (shift_clk0),
    .shift_clk1   (shift_clk1),
    .shift_clk2   (shift_clk2),
    .shift_clk3   (shift_clk3),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Clocks
  // The first edges are offset so that neither reset release lands on an edge.
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #3.0;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // Idle inputs from power-up
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    dirty_valid = 1'b0;
    dirty_event = '0;
    inval_valid = 1'b0;
    inval_event = '0;
    notice_ready = 1'b1;
    desc_ready = 1'b1;
    cpl_valid = 1'b0;
    cpl_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    shift_clk0 = 1'b0;
    shift_clk1 = 1'b0;
    shift_clk2 = 1'b0;
    shift_clk3 = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
  end

  // Resets at their minimum lengths
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_reset_edges++;
    if (core_reset_edges == CORE_ACT_EDGE)
      core_armed = 1'b1;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0)
      apb_reset_edges++;
    if (apb_reset_edges == APB_ACT_EDGE)
      apb_armed = 1'b1;
  end

  initial begin
    wait (core_reset_edges == CORE_RESET_CYCLES);
    if ($realtime < CORE_RESET_NS)
      #(CORE_RESET_NS - $realtime);
    core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released at %0.3f ns after %0d edges", $realtime, core_reset_edges);
  end

  initial begin
    wait (apb_reset_edges == APB_RESET_CYCLES);
    if ($realtime < APB_RESET_CYCLES * APB_PERIOD)
      #(APB_RESET_CYCLES * APB_PERIOD - $realtime);
    apb_rst_n = 1'b1;
    $display("xcheck: apb_rst_n released at %0.3f ns after %0d edges", $realtime, apb_reset_edges);
  end

  // Sampling
  // Each sample is taken just after a clock edge, so that zero-delay updates
  // at the edge have settled and the value that the edge launched is checked.
  int samples = 0;
  int unknown_samples = 0;

  task automatic judge(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic sample_outputs();
    #(SAMPLE_DELAY);
    if (core_armed) begin
      judge("dirty_ready", dirty_ready);
      judge("inval_ready", inval_ready);
      judge("notice_valid", notice_valid);
      judge("desc_valid", desc_valid);
      judge("desc_last", desc_last);
      judge("cpl_ready", cpl_ready);
      judge("mbist_done", mbist_done);
      judge("mbist_fail", mbist_fail);
    end
    if (apb_armed) begin
      judge("apb_pready", apb_pready);
      judge("apb_pslverr", apb_pslverr);
    end
  endtask

  always @(core_clk)
    sample_outputs();

  always @(apb_clk)
    sample_outputs();

  // A few APB accesses once both resets are over, so that the handshake
  // to the core registers runs at least once
  int apb_errors = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    bit ready;
    logic [31:0] read_data;
    logic error;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge apb_clk);
      ready = apb_pready === 1'b1;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      waited++;
    end while (!ready && waited < 50);
    if (!ready) begin
      apb_errors++;
      $display("xcheck: APB access to 0x%03h did not end", address);
    end else if (!write) begin
      $display("xcheck: APB read of 0x%03h gives 0x%08h, pslverr %b", address, read_data, error);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A little core traffic: 16 distinct pages of one key fill a bucket, which
  // leaves as one descriptor, and its completion returns 16 notices. Bucket
  // and in-flight memories start unknown, so this shows that no read of an
  // unwritten word reaches a control output.
  localparam int TRAFFIC_LIMIT = 2000;
  int traffic_errors = 0;
  int notices = 0;
  bit traffic_done = 1'b0;
  logic [7:0] stripe_tag;
  bit header_seen = 1'b0;
  int beat = 0;

  // Handshakes are read at the falling edge, half a cycle before the rising
  // edge that completes them, to avoid a race with a netlist's zero-delay
  // flops at the rising edge.
  always @(negedge core_clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      if (beat == 0) begin
        stripe_tag = desc_data[23:16];
        header_seen = 1'b1;
      end
      beat = desc_last === 1'b1 ? 0 : beat + 1;
    end
    if (notice_valid === 1'b1 && notice_ready === 1'b1)
      notices++;
  end

  task automatic send_dirty(logic [63:0] event_word);
    bit accepted;
    #0.1;
    dirty_valid = 1'b1;
    dirty_event = event_word;
    do begin
      @(negedge core_clk);
      accepted = dirty_ready === 1'b1;
      @(posedge core_clk);
    end while (!accepted);
    #0.1;
    dirty_valid = 1'b0;
  endtask

  initial begin
    int waited;
    bit accepted;
    wait (core_rst_n === 1'b1);
    repeat (20) @(posedge core_clk);
    for (int record = 0; record < 16; record++)
      send_dirty({16'h0, 4'h3, 12'h0A5, 10'(record * 7 + 1), 22'(record + 100)});
    waited = 0;
    while (!(header_seen && beat == 0) && waited < TRAFFIC_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!header_seen) begin
      traffic_errors++;
      $display("xcheck: no descriptor within %0d cycles", TRAFFIC_LIMIT);
    end else begin
      @(posedge core_clk);
      #0.1;
      cpl_valid = 1'b1;
      cpl_data = {24'h0, stripe_tag};
      do begin
        @(negedge core_clk);
        accepted = cpl_ready === 1'b1;
        @(posedge core_clk);
      end while (!accepted);
      #0.1;
      cpl_valid = 1'b0;
      waited = 0;
      while (notices < 16 && waited < TRAFFIC_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (notices != 16) begin
        traffic_errors++;
        $display("xcheck: %0d notices for a stripe of 16 records", notices);
      end
    end
    $display("xcheck: traffic of 16 events, descriptor tag 0x%02h, %0d notices", stripe_tag, notices);
    traffic_done = 1'b1;
  end

  // Memory BIST run, with +bist_expect=0 for a clean run or 1 for one with a
  // fault set in a memory model
  localparam int BIST_LIMIT = 20000;
  localparam int BIST_CLEAR_LIMIT = 8;
  int bist_errors = 0;

  task automatic bist_error(string message);
    bist_errors++;
    $display("bist: %s", message);
  endtask

  task automatic run_bist(bit expect_fail);
    int cycles;
    @(posedge core_clk);
    #0.1;
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(posedge core_clk);
      cycles++;
      #(SAMPLE_DELAY);
      if (mbist_fail === 1'b1 && mbist_done !== 1'b1)
        bist_error($sformatf("mbist_fail rose before mbist_done, cycle %0d", cycles));
    end
    $display("bist: mbist_done %b after %0d cycles, mbist_fail %b", mbist_done, cycles, mbist_fail);
    if (mbist_done !== 1'b1)
      bist_error($sformatf("no mbist_done within %0d cycles", BIST_LIMIT));
    else if (mbist_fail !== expect_fail)
      bist_error($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_fail));

    // Results hold while mbist_en stays high, and clear when it falls
    repeat (16) @(posedge core_clk);
    #(SAMPLE_DELAY);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail)
      bist_error($sformatf("results did not hold: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    #0.1;
    mbist_en = 1'b0;
    cycles = 0;
    while ((mbist_done !== 1'b0 || mbist_fail !== 1'b0) && cycles < BIST_CLEAR_LIMIT) begin
      @(posedge core_clk);
      cycles++;
      #(SAMPLE_DELAY);
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      bist_error($sformatf("results not cleared %0d cycles after mbist_en fell", BIST_CLEAR_LIMIT));
    else
      $display("bist: results cleared %0d cycles after mbist_en fell", cycles);
  endtask

  // Run
  int bist_expect = -1;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("bist_expect=%d", bist_expect));
    wait (core_rst_n === 1'b1 && apb_rst_n === 1'b1);
    repeat (8) @(posedge apb_clk);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b1, 12'h024, 32'h5A5A_0001);
    apb_access(1'b0, 12'h024, '0);
    apb_access(1'b0, 12'h100, '0);
    wait (traffic_done);
    if (bist_expect >= 0) begin
      run_bist(bist_expect[0]);
      if (bist_errors == 0)
        $display("BIST PASS");
      else
        $display("BIST FAIL");
    end
    while ($realtime < CORE_RESET_NS + run_cycles * CORE_PERIOD)
      @(posedge core_clk);
    #1.0;
    $display("xcheck: %0d samples, %0d unknown, %0d APB accesses unfinished", samples, unknown_samples, apb_errors);
    if (unknown_samples == 0 && apb_errors == 0 && traffic_errors == 0 && bist_errors == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
