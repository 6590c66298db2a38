// APB register slave on apb_clk, with the configuration, status and counters in
// the core domain. ID, SCRATCH and unmapped addresses answer on the APB side.
// Every other register is reached by a four-phase request and acknowledge pair
// through flc_sync, with the address and write data held on the APB side and the
// read data held on the core side while the handshake is high.
module flc_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        rst,
  output logic        cfg_flush,
  output logic        cfg_age_enable,
  output logic [15:0] cfg_age_period,
  input  logic [6:0]  inflight_count,
  input  logic        flush_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        event_accepted,
  input  logic        stripe_sent,
  input  logic        cpl_dropped,
  input  logic        notice_sent,
  input  logic        repeat_absorbed
);

  localparam logic [31:0] ID_VALUE = 32'h464C_4301;

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_AGE_PERIOD = 4'd2;
  localparam logic [3:0] WORD_STATUS = 4'd3;
  localparam logic [3:0] WORD_EVENTS = 4'd4;
  localparam logic [3:0] WORD_STRIPES = 4'd5;
  localparam logic [3:0] WORD_CPL_DROPPED = 4'd6;
  localparam logic [3:0] WORD_NOTICES = 4'd7;
  localparam logic [3:0] WORD_REPEATS = 4'd8;
  localparam logic [3:0] WORD_SCRATCH = 4'd9;

  // APB reset and core state seen from the APB side
  logic apb_rst;
  logic core_reset_seen;
  logic ack_seen;
  logic core_ack;

  flc_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst      (apb_rst)
  );

  flc_sync #(
    .WIDTH (2)
  ) u_to_apb_sync (
    .clk (apb_clk),
    .d   ({rst, core_ack}),
    .q   ({core_reset_seen, ack_seen})
  );

  // Address decode
  logic       idle_seen;
  logic       reset_held;
  logic       access;
  logic       cut_access;
  logic [3:0] word;
  logic       word_mapped;
  logic       word_core;

  // An access phase that was under way when the APB reset hit is ended with an
  // error and no effect, so that a master outside the reset never hangs. A setup
  // phase seen during the reset arms the slave for the rest of the reset, so an
  // access that starts in the last cycles of the reset completes normally.
  assign access = apb_psel & apb_penable & ~apb_pready & idle_seen;
  assign cut_access = apb_psel & apb_penable & ~apb_pready & ~idle_seen;
  assign word = apb_paddr[5:2];
  assign word_mapped = (apb_paddr[11:6] == 6'd0) & (word <= WORD_SCRATCH);
  assign word_core = word_mapped & (word != WORD_ID) & (word != WORD_SCRATCH);

  // APB side of the handshake
  logic        request;
  logic [3:0]  held_word;
  logic        held_write;
  logic [15:0] held_wdata;
  logic [31:0] held_rdata;
  logic [31:0] scratch;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      idle_seen <= (idle_seen & reset_held) | ~apb_psel | ~apb_penable;
      reset_held <= 1'b1;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      scratch <= 32'd0;
    end else begin
      idle_seen <= idle_seen | ~apb_psel | ~apb_penable;
      reset_held <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;

      if (cut_access) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end

      if (access && !word_core) begin
        apb_pready <= 1'b1;
        apb_pslverr <= ~word_mapped;
        if (word_mapped && word == WORD_ID && !apb_pwrite)
          apb_prdata <= ID_VALUE;
        if (word_mapped && word == WORD_SCRATCH && !apb_pwrite)
          apb_prdata <= scratch;
        if (word_mapped && word == WORD_SCRATCH && apb_pwrite)
          scratch <= apb_pwdata;
      end

      // A core reset ends the access with an error whether or not the core
      // had acknowledged it, and it takes priority over a late acknowledge.
      if (access && word_core && core_reset_seen) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        request <= 1'b0;
      end else if (access && word_core && request && ack_seen) begin
        apb_pready <= 1'b1;
        request <= 1'b0;
        if (!held_write)
          apb_prdata <= held_rdata;
      end else if (access && word_core && !request && !ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  // Held request data. It has no reset because the core may still sample it
  // after an APB reset has dropped the request; it changes only when a new
  // request starts, and that waits for the previous acknowledge to fall.
  always_ff @(posedge apb_clk) begin
    if (access && word_core && !request && !ack_seen && !core_reset_seen) begin
      held_word <= word;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata[15:0];
    end
  end

  // Core side of the handshake
  logic request_seen;
  logic armed;
  logic core_access;

  flc_sync #(
    .WIDTH (1)
  ) u_to_core_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // After a core reset a request that is still high is stale, so the core
  // acts only once it has seen the request low. This keeps a write that was
  // applied just before the reset from being applied a second time.
  assign core_access = request_seen & armed & ~core_ack;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      armed <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      armed <= armed | ~request_seen;
      if (!request_seen)
        core_ack <= 1'b0;
      else if (core_access)
        core_ack <= 1'b1;
    end
  end

  // Configuration registers
  logic [15:0] age_period;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_flush <= 1'b0;
      cfg_age_enable <= 1'b1;
      age_period <= 16'h0400;
    end else begin
      cfg_flush <= core_access & held_write & (held_word == WORD_CTRL) & held_wdata[0];
      if (core_access && held_write && held_word == WORD_CTRL)
        cfg_age_enable <= held_wdata[1];
      if (core_access && held_write && held_word == WORD_AGE_PERIOD)
        age_period <= held_wdata[15:0];
    end
  end

  assign cfg_age_period = (age_period < 16'd4) ? 16'd4 : age_period;

  // Counters
  logic [31:0] events_count;
  logic [31:0] stripes_count;
  logic [31:0] cpl_dropped_count;
  logic [31:0] notices_count;
  logic [31:0] repeats_count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      events_count <= 32'd0;
      stripes_count <= 32'd0;
      cpl_dropped_count <= 32'd0;
      notices_count <= 32'd0;
      repeats_count <= 32'd0;
    end else begin
      if (event_accepted)
        events_count <= events_count + 32'd1;
      if (stripe_sent)
        stripes_count <= stripes_count + 32'd1;
      if (cpl_dropped)
        cpl_dropped_count <= cpl_dropped_count + 32'd1;
      if (notice_sent)
        notices_count <= notices_count + 32'd1;
      if (repeat_absorbed)
        repeats_count <= repeats_count + 32'd1;
    end
  end

  // Read data
  logic [31:0] core_rdata;

  always_comb begin
    case (held_word)
      WORD_CTRL: core_rdata = {30'd0, cfg_age_enable, flush_busy};
      WORD_AGE_PERIOD: core_rdata = {16'd0, age_period};
      WORD_STATUS: core_rdata = {21'd0, mbist_fail, mbist_done, flush_busy, 1'b0, inflight_count};
      WORD_EVENTS: core_rdata = events_count;
      WORD_STRIPES: core_rdata = stripes_count;
      WORD_CPL_DROPPED: core_rdata = cpl_dropped_count;
      WORD_NOTICES: core_rdata = notices_count;
      WORD_REPEATS: core_rdata = repeats_count;
      default: core_rdata = 32'd0;
    endcase
  end

  // Held read data has no reset, so that a core reset can never change it
  // while the APB side is taking it after the acknowledge.
  always_ff @(posedge core_clk) begin
    if (core_access)
      held_rdata <= core_rdata;
  end

endmodule
