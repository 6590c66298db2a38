// Self-checking top-level testbench of the flush coalescer
`timescale 1ns / 1ps

module flc_tb;
  import flc_ref_pkg::*;

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic dirty_valid = 0;
  logic dirty_ready;
  logic [63:0] dirty_event = 0;
  logic inval_valid = 0;
  logic inval_ready;
  logic [63:0] inval_event = 0;
  logic notice_valid;
  logic notice_ready = 0;
  logic [63:0] notice_data;
  logic desc_valid;
  logic desc_ready = 0;
  logic [127:0] desc_data;
  logic desc_last;
  logic cpl_valid = 0;
  logic cpl_ready;
  logic [31:0] cpl_data = 0;
  logic apb_clk = 0;
  logic apb_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] shift_clk = 0;
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;
  logic mbist_en = 0;
  logic mbist_done;
  logic mbist_fail;

  flc dut (
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
    .*
  );

  // Register addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_AGE_PERIOD = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_EVENTS = 12'h010;
  localparam bit [11:0] ADDR_STRIPES = 12'h014;
  localparam bit [11:0] ADDR_CPL_DROPPED = 12'h018;
  localparam bit [11:0] ADDR_NOTICES = 12'h01C;
  localparam bit [11:0] ADDR_REPEATS = 12'h020;
  localparam bit [11:0] ADDR_SCRATCH = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h464C4301;

  // Core reset at its minimum: 40 ns and 36 cycles, whichever is longer
  localparam int CORE_RESET_CYCLES = 36;
  localparam real CORE_RESET_NS = 40.0;
  localparam int APB_RESET_CYCLES = 4;

  flc_ref_model model;
  string test_name;
  int unsigned seed = 0;
  real core_period = 0.0;
  int errors = 0;
  bit trace = 0;
  int max_errors = 100;

  // Run control
  longint cycle = 0;
  longint flow = 0;
  bit flush_active = 0;
  bit reset_seen = 0;
  bit reset_late = 0;
  bit reset_late_reported = 0;
  bit bist_late = 0;
  bit bist_late_reported = 0;
  int reset_edges = 0;
  int release_edges = 0;
  int bist_edges = 0;

  // Random numbers, independent of the simulator
  bit [63:0] random_state = 0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (errors == max_errors) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Clocks
  bit core_running = 1;
  bit apb_running = 1;
  bit shift_running = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk)
        core_clk = !core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      if (apb_running || apb_clk)
        apb_clk = !apb_clk;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : shift_clocks
    initial begin
      #(1.25 * group);
      forever begin
        #2.5;
        if (shift_running || shift_clk[group])
          shift_clk[group] = !shift_clk[group];
      end
    end
  end

  // Event drivers
  bit [63:0] dirty_queue[$];
  bit [63:0] inval_queue[$];
  bit [63:0] pair_queue[$];
  int event_gap_percent = 0;
  bit dirty_fired = 0;
  bit inval_fired = 0;
  int dirty_gaps[$];
  int dirty_idle = 0;
  bit [21:0] next_frame = 22'h1000;
  longint last_dirty_cycle = 0;
  longint last_inval_cycle = 0;
  longint last_notice_cycle = 0;

  always @(negedge core_clk) begin
    if (dirty_fired)
      dirty_valid = 0;
    if (inval_fired)
      inval_valid = 0;
    dirty_fired = 0;
    inval_fired = 0;

    // Same-cycle pair: offered only when both streams will take it
    if (!dirty_valid && !inval_valid && pair_queue.size() >= 2 && dirty_ready === 1 && inval_ready === 1) begin
      inval_event = pair_queue.pop_front();
      dirty_event = pair_queue.pop_front();
      inval_valid = 1;
      dirty_valid = 1;
    end
    // A directed gap holds the next dirty event for that many idle cycles
    if (!dirty_valid && dirty_queue.size() > 0 && (dirty_gaps.size() == 0 || dirty_idle >= dirty_gaps[0])
        && !chance(event_gap_percent)) begin
      dirty_event = dirty_queue.pop_front();
      dirty_valid = 1;
      if (dirty_gaps.size() > 0)
        void'(dirty_gaps.pop_front());
    end
    dirty_idle = dirty_valid ? 0 : dirty_idle + 1;
    if (!inval_valid && inval_queue.size() > 0 && !chance(event_gap_percent)) begin
      inval_event = inval_queue.pop_front();
      inval_valid = 1;
    end
  end

  function automatic bit [63:0] make_event(bit [15:0] key, bit [9:0] page);
    bit [63:0] data;
    data = {16'h0, key, page, next_frame};
    next_frame++;
    if (next_frame == 0)
      next_frame = 22'h1000;
    return data;
  endfunction

  function automatic bit [63:0] send_dirty(bit [15:0] key, bit [9:0] page);
    bit [63:0] data;
    data = make_event(key, page);
    dirty_queue.push_back(data);
    return data;
  endfunction

  function automatic void send_inval(bit [15:0] key, bit [9:0] page);
    inval_queue.push_back({16'h0, key, page, 22'h0});
  endfunction

  function automatic bit events_idle();
    return dirty_queue.size() == 0 && inval_queue.size() == 0 && pair_queue.size() == 0 && !dirty_valid && !inval_valid;
  endfunction

  // Back-end model
  int desc_ready_percent = 0;
  int cpl_delay_low = 0;
  int cpl_delay_high = 0;
  int cpl_fail_percent = 0;
  int cpl_stale_percent = 0;
  bit cpl_hold = 0;
  bit cpl_auto = 1;
  bit [31:0] cpl_direct[$];
  bit [31:0] cpl_queue[$];
  longint cpl_due[$];
  bit cpl_fired = 0;
  bit [7:0] last_tag = 0;

  always @(negedge core_clk) begin
    desc_ready = chance(desc_ready_percent);
    if (cpl_fired)
      cpl_valid = 0;
    cpl_fired = 0;

    // A core reset cancels every stripe: the back-end sends nothing for it
    if (!core_rst_n) begin
      cpl_valid = 0;
      cpl_queue.delete();
      cpl_due.delete();
      cpl_direct.delete();
    end else if (!cpl_valid && cpl_direct.size() > 0) begin
      cpl_data = cpl_direct.pop_front();
      cpl_valid = 1;
    end else if (!cpl_valid && !cpl_hold && cpl_queue.size() > 0) begin
      int pick;
      pick = -1;
      for (int i = 0; i < cpl_queue.size(); i++) begin
        if (cpl_due[i] <= cycle && (pick < 0 || chance(30)))
          pick = i;
      end
      if (pick >= 0) begin
        cpl_data = cpl_queue[pick];
        cpl_valid = 1;
        cpl_queue.delete(pick);
        cpl_due.delete(pick);
      end
    end
    if (core_rst_n && !cpl_valid && !cpl_hold && chance(cpl_stale_percent) && model != null) begin
      bit [5:0] index;
      index = random32();
      if (model.entry_used(index)) begin
        cpl_data = {23'h0, 1'b0, model.stale_tag(index)};
        cpl_valid = 1;
      end
    end
  end

  task automatic queue_completion(bit [7:0] tag);
    cpl_queue.push_back({23'h0, chance(cpl_fail_percent), tag});
    cpl_due.push_back(cycle + random_range(cpl_delay_low, cpl_delay_high));
  endtask

  // Cache model. A clean notice leaves the page dirty while a dirty event of
  // the page is still offered, or was accepted in the 6 cycles before.
  int notice_ready_percent = 0;
  int clean_kept_dirty = 0;
  bit [25:0] recent_dirty_page[7];

  always @(posedge core_clk) begin
    for (int i = 6; i > 0; i--)
      recent_dirty_page[i] = recent_dirty_page[i - 1];
    recent_dirty_page[0] = dirty_valid && dirty_ready ? dirty_event[47:22] : '1;
  end

  function automatic bit cache_keeps_dirty(bit [25:0] page);
    if (dirty_valid && dirty_event[47:22] == page)
      return 1;
    foreach (recent_dirty_page[i]) begin
      if (recent_dirty_page[i] == page)
        return 1;
    end
    return 0;
  endfunction

  bit notice_manual = 0;
  bit requeue_resend = 0;
  bit [63:0] notice_log[$];

  always @(negedge core_clk) begin
    if (!notice_manual)
      notice_ready = chance(notice_ready_percent);
  end

  // Descriptor and notice logs
  typedef struct packed {
    longint cycle;
    bit [15:0] key;
    bit [7:0] tag;
    int count;
    int reason;
    bit [511:0] records;
  } descriptor_t;
  descriptor_t descriptor_log[$];

  function automatic bit [31:0] record_of(descriptor_t item, int index);
    return item.records[32 * index +: 32];
  endfunction

  // Monitor
  bit [127:0] beats[5];
  int beat_index = 0;
  longint header_cycle = 0;
  longint header_flow = 0;
  bit desc_waiting = 0;
  bit [128:0] desc_held = 0;
  bit desc_expect_beat = 0;
  bit notice_waiting = 0;
  bit [63:0] notice_held = 0;
  int notice_action_changes = 0;
  bit measuring = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_count = 0;

  function automatic void judge_unknown(string name, logic value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown after reset", name));
  endfunction

  always @(posedge core_clk) begin
    string message;
    cycle++;

    // Reset tracking
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (model != null)
        model.reset();
      beat_index = 0;
      desc_waiting = 0;
      notice_waiting = 0;
      desc_expect_beat = 0;
      flush_active = 0;
      if (reset_edges >= 3)
        reset_seen = 1;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (mbist_en)
      bist_edges++;
    else
      bist_edges = 0;

    if (reset_seen) begin
      // Outputs are defined from the fourth edge of a core reset, which shows at sample 5
      if (core_rst_n || reset_edges >= 5) begin
        judge_unknown("dirty_ready", dirty_ready);
        judge_unknown("inval_ready", inval_ready);
        judge_unknown("cpl_ready", cpl_ready);
        judge_unknown("notice_valid", notice_valid);
        judge_unknown("desc_valid", desc_valid);
        judge_unknown("mbist_done", mbist_done);
        judge_unknown("mbist_fail", mbist_fail);
      end

      // Nothing moves from the fourth edge of a core reset on. Outputs are
      // sampled before the edge updates them, so edge 4 shows at sample 5.
      if (!core_rst_n && reset_edges >= 5) begin
        if (dirty_ready || inval_ready || cpl_ready || notice_valid || desc_valid || mbist_done || mbist_fail) begin
          if (!reset_late)
            fail($sformatf("core in reset for %0d cycles: ready %b%b%b valid %b%b mbist %b%b", reset_edges,
                           dirty_ready, inval_ready, cpl_ready, notice_valid, desc_valid, mbist_done, mbist_fail));
          reset_late = 1;
        end else if (reset_late && !reset_late_reported) begin
          $display("core reset: outputs low from edge %0d of the reset", reset_edges);
          reset_late_reported = 1;
        end
      end
      if (core_rst_n) begin
        reset_late = 0;
        reset_late_reported = 0;
      end

      // Nothing is ready from the fourth edge after mbist_en rises
      if (mbist_en && bist_edges >= 5 && core_rst_n) begin
        if (dirty_ready || inval_ready || cpl_ready) begin
          if (!bist_late)
            fail($sformatf("a functional port is ready %0d cycles into BIST", bist_edges));
          bist_late = 1;
        end else if (bist_late && !bist_late_reported) begin
          $display("bist: ports not ready from edge %0d", bist_edges);
          bist_late_reported = 1;
        end
      end
    end

    if (reset_seen && core_rst_n && release_edges > 0) begin
      // Events, the invalidate first within a cycle
      if (inval_valid && inval_ready) begin
        model.accept(1, inval_event, cycle, flow);
        if (trace)
          $display("%0d: invalidate %012h", cycle, inval_event[47:0]);
        inval_fired = 1;
        last_inval_cycle = cycle;
      end
      if (dirty_valid && dirty_ready) begin
        model.accept(0, dirty_event, cycle, flow);
        if (trace)
          $display("%0d: dirty %012h", cycle, dirty_event[47:0]);
        dirty_fired = 1;
        last_dirty_cycle = cycle;
        if (measuring) begin
          if (measure_count == 0)
            measure_first = cycle;
          measure_last = cycle;
          measure_count++;
        end
      end

      // Descriptor beats
      if (desc_waiting) begin
        if (!desc_valid || {desc_last, desc_data} != desc_held)
          fail("desc_valid or its beat changed before the transfer");
      end
      if (desc_expect_beat && !desc_valid)
        fail("descriptor beats are not back to back");
      desc_expect_beat = 0;
      if (desc_valid) begin
        if ($isunknown({desc_last, desc_data}))
          fail("descriptor beat has unknown bits");
        if (beat_index == 0 && !desc_waiting) begin
          header_cycle = cycle;
          header_flow = flow;
        end
        if (desc_ready) begin
          beats[beat_index] = desc_data;
          if (desc_last != (beat_index == 4))
            fail($sformatf("desc_last is %0d on beat %0d", desc_last, beat_index));
          if (beat_index == 4) begin
            descriptor_t item;
            message = model.descriptor(beats, header_cycle, header_flow);
            if (message != "")
              fail(message);
            item.cycle = header_cycle;
            item.key = beats[0][15:0];
            item.tag = beats[0][23:16];
            item.count = beats[0][28:24];
            item.reason = beats[0][30:29];
            item.records = {beats[4], beats[3], beats[2], beats[1]};
            descriptor_log.push_back(item);
            if (trace)
              $display("%0d: descriptor key %04h tag %02h count %0d reason %0d records %0h", cycle, item.key, item.tag,
                       item.count, item.reason, item.records);
            last_tag = item.tag;
            if (cpl_auto)
              queue_completion(item.tag);
            beat_index = 0;
          end else begin
            beat_index++;
            desc_expect_beat = 1;
          end
        end
      end
      desc_waiting = desc_valid && !desc_ready;
      desc_held = {desc_last, desc_data};

      // Completions
      if (cpl_valid && cpl_ready) begin
        if (trace)
          $display("%0d: completion %03h", cycle, cpl_data[8:0]);
        message = model.completion(cpl_data);
        if (message != "")
          fail(message);
        cpl_fired = 1;
      end

      // Notices
      if (notice_waiting) begin
        if (!notice_valid || notice_data[63:50] != notice_held[63:50] || notice_data[47:0] != notice_held[47:0])
          fail("notice_valid or its data changed before the transfer");
        else if (notice_data[49:48] != notice_held[49:48])
          notice_action_changes++;
      end
      if (notice_valid && notice_ready) begin
        if ($isunknown(notice_data))
          fail("notice has unknown bits");
        if (trace)
          $display("%0d: notice %016h", cycle, notice_data);
        message = model.notice(notice_data, cycle);
        if (message != "")
          fail(message);
        notice_log.push_back(notice_data);
        last_notice_cycle = cycle;
        if (notice_data[49:48] == ACTION_CLEAN && cache_keeps_dirty(notice_data[47:22]))
          clean_kept_dirty++;
        if (requeue_resend && notice_data[49:48] == ACTION_REQUEUE)
          dirty_queue.push_back(make_event(notice_data[47:32], notice_data[31:22]));
      end
      notice_waiting = notice_valid && !notice_ready;
      notice_held = notice_data;

      // Unstalled cycles, the clock of the late-event bound
      if (!desc_valid && model.inflight_count < 48 && !flush_active && !mbist_en)
        flow++;
      if (cycle % 8 == 0) begin
        message = model.sweep(cycle, flow);
        if (message != "")
          fail(message);
      end
    end else if (reset_seen && !core_rst_n) begin
      // A transfer on the reset edge itself is lost with the rest
      if (dirty_valid && dirty_ready)
        dirty_fired = 1;
      if (inval_valid && inval_ready)
        inval_fired = 1;
    end
  end

  // Outputs move only on their clock edge. Inputs change mid-cycle, so an
  // output that changes between edges has a path from an input.
  logic [200:0] core_outputs_held;
  logic [33:0] apb_outputs_held;

  always @(posedge core_clk) begin
    #(core_period * 0.1);
    core_outputs_held = {dirty_ready, inval_ready, cpl_ready, notice_valid, notice_data, desc_valid, desc_data, desc_last,
                         mbist_done, mbist_fail};
    #(core_period * 0.8);
    if (reset_seen && core_running
        && {dirty_ready, inval_ready, cpl_ready, notice_valid, notice_data, desc_valid, desc_data, desc_last,
            mbist_done, mbist_fail} !== core_outputs_held)
      fail("a core output changed between clock edges");
  end

  always @(posedge apb_clk) begin
    #0.5;
    apb_outputs_held = {apb_prdata, apb_pready, apb_pslverr};
    #9.0;
    if (reset_seen && apb_running && {apb_prdata, apb_pready, apb_pslverr} !== apb_outputs_held)
      fail("an APB output changed between clock edges");
  end

  // APB master. In capture mode the APB flops run on core_clk, and so does
  // the master.
  int apb_cycles_last = 0;
  bit apb_on_core = 0;
  real apb_hold = 1.0;
  realtime apb_reset_fall = -1.0;
  realtime apb_reset_rise = -1.0;
  bit apb_last_cut = 0;
  bit apb_last_setup_in_reset = 0;

  always @(negedge apb_rst_n)
    apb_reset_fall = $realtime;

  always @(posedge apb_rst_n)
    apb_reset_rise = $realtime;

  task automatic apb_edge();
    if (apb_on_core)
      @(posedge core_clk);
    else
      @(posedge apb_clk);
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    realtime setup_time;
    realtime access_time;
    apb_edge();
    #(apb_hold);
    setup_time = $realtime;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_edge();
    #(apb_hold);
    access_time = $realtime;
    apb_penable = 1;
    waits = 0;
    completed = 0;
    rdata = 0;
    slverr = 0;

    // The access is held through an APB reset and ends after it
    forever begin
      apb_edge();
      if (apb_pready === 1) begin
        if (waits == 0)
          fail($sformatf("APB access to %03h ended without a wait state", address));
        rdata = apb_prdata;
        slverr = apb_pslverr;
        completed = 1;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h never ended", address));
        break;
      end
    end
    apb_cycles_last = waits + 2;

    // An access phase that the reset cut must end with an error after it
    apb_last_cut = completed && access_time < apb_reset_fall && apb_reset_rise > apb_reset_fall
                   && $realtime > apb_reset_rise;
    apb_last_setup_in_reset = apb_reset_fall >= 0 && setup_time > apb_reset_fall
                              && (apb_reset_rise < apb_reset_fall || setup_time < apb_reset_rise);
    if (apb_last_cut && !slverr)
      fail($sformatf("APB access to %03h cut by the APB reset ended without PSLVERR", address));
    #(apb_hold);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1, address, value, rdata, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("APB write of %08h to %03h: completed %0d error %0d", value, address, completed, slverr));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    bit completed;
    apb_access(0, address, 0, value, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("APB read of %03h: completed %0d error %0d", address, completed, slverr));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // APB outputs during its own reset: pready is low from its third edge
  // (seen at the fourth sample) until 2 cycles after it ends
  int apb_reset_edges = 0;
  int apb_release_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      if (apb_reset_edges > 0)
        apb_release_edges = 1;
      else if (apb_release_edges > 0)
        apb_release_edges++;
      apb_reset_edges = 0;
    end
    if (reset_seen && apb_reset_edges >= 4 && apb_pready === 1 && apb_psel)
      fail("apb_pready is high during the APB reset");
    if (reset_seen && apb_release_edges >= 1 && apb_release_edges <= 2 && apb_pready === 1 && apb_psel)
      fail($sformatf("apb_pready is high %0d cycles after the APB reset", apb_release_edges));
  end

  // Configuration through the model
  task automatic set_ctrl(bit age_enable, bit flush);
    if (flush) begin
      model.flush_request();
      flush_active = 1;
    end
    apb_write(ADDR_CTRL, {30'h0, age_enable, flush});
    if (flush)
      model.flush_confirm();
    model.set_ageing(age_enable, model.age_period, cycle);
  endtask

  task automatic set_age_period(int period);
    apb_write(ADDR_AGE_PERIOD, period);
    model.set_ageing(model.age_enable, period, cycle);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_events_taken(int limit = 20000);
    int waited;
    waited = 0;
    while (!events_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("events were not taken");
        break;
      end
    end
  endtask

  task automatic flush_and_wait();
    bit [31:0] status;
    int polls;
    set_ctrl(model.age_enable, 1);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[8] && polls < 2000);
    if (status[8])
      fail("STATUS.flush_busy stays set");
    while (desc_valid || beat_index != 0)
      @(negedge core_clk);
    wait_cycles(4);
    if (model.flush_missed() != "")
      fail($sformatf("flush left open buckets:%s", model.flush_missed()));
    flush_active = 0;
  endtask

  // Everything sent, completed and answered
  task automatic drain(int limit = 60000);
    int waited;
    wait_events_taken(limit);
    waited = 0;
    while (model.inflight_count > 0 || model.notices_pending() || cpl_valid || desc_valid || beat_index != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d stripes still in flight after %0d cycles", model.inflight_count, limit));
        break;
      end
    end
    wait_cycles(2 * LATE_CYCLES + 16);
  endtask

  task automatic check_counters(string what);
    bit [31:0] status;
    apb_expect(ADDR_EVENTS, model.events, {what, " EVENTS"});
    apb_expect(ADDR_STRIPES, model.stripes, {what, " STRIPES"});
    apb_expect(ADDR_CPL_DROPPED, model.cpl_dropped, {what, " CPL_DROPPED"});
    apb_expect(ADDR_NOTICES, model.notices, {what, " NOTICES"});
    apb_expect(ADDR_REPEATS, model.repeats, {what, " REPEATS"});
    apb_read(ADDR_STATUS, status);
    if (status[6:0] != model.inflight_count)
      fail($sformatf("%s STATUS entries in flight %0d, model %0d", what, status[6:0], model.inflight_count));
  endtask

  task automatic set_profile(int gap, int desc_ready_pct, int notice_ready_pct, int delay_low, int delay_high,
                             int fail_pct, int stale_pct);
    event_gap_percent = gap;
    desc_ready_percent = desc_ready_pct;
    notice_ready_percent = notice_ready_pct;
    cpl_delay_low = delay_low;
    cpl_delay_high = delay_high;
    cpl_fail_percent = fail_pct;
    cpl_stale_percent = stale_pct;
  endtask

  // Resets
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    real length;
    length = cycles * core_period;
    if (length < CORE_RESET_NS)
      length = CORE_RESET_NS + core_period;
    #(0.37 * core_period);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;

    // Core registers may answer with an error for 4 APB cycles more
    if (apb_running && !apb_on_core)
      repeat (5) @(posedge apb_clk);
  endtask

  task automatic apb_reset(int cycles = APB_RESET_CYCLES);
    #2.1;
    apb_rst_n = 0;
    #(cycles * 10.0 + 0.5);
    apb_rst_n = 1;
  endtask

  task automatic reset_both();
    fork
      core_reset();
      apb_reset();
    join
    wait_cycles(8);
  endtask

  // Random traffic
  bit traffic_on = 0;
  bit [15:0] traffic_keys[$];
  int traffic_pages = 0;
  int traffic_inval_percent = 0;
  int traffic_hot_percent = 0;

  // Hot keys come first in the list and take a share of the events
  function automatic bit [15:0] traffic_key();
    if (chance(traffic_hot_percent))
      return traffic_keys[random_range(0, 1)];
    return traffic_keys[random_range(0, traffic_keys.size() - 1)];
  endfunction

  task automatic traffic();
    while (traffic_on) begin
      @(negedge core_clk);
      if (!core_rst_n)
        continue;
      if (dirty_queue.size() < 3)
        void'(send_dirty(traffic_key(), random_range(0, traffic_pages - 1)));
      if (inval_queue.size() < 2 && chance(traffic_inval_percent))
        send_inval(traffic_key(), random_range(0, traffic_pages - 1));
    end
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_cycles(cycles);
    traffic_on = 0;
    wait_cycles(1);
  endtask

  function automatic int find_descriptor(bit [15:0] key, int reason, int from = 0);
    for (int i = from; i < descriptor_log.size(); i++) begin
      if (descriptor_log[i].key == key && (reason < 0 || descriptor_log[i].reason == reason))
        return i;
    end
    return -1;
  endfunction

  // Sixteen distinct pages to one key, in scrambled order
  task automatic fill_stripe(bit [15:0] key, int base_page);
    int order[16];
    foreach (order[i])
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i])
      void'(send_dirty(key, (base_page + order[i]) % 1024));
  endtask

  function automatic int notice_action(int from, bit [15:0] key, bit [9:0] page);
    for (int i = from; i < notice_log.size(); i++) begin
      if (notice_log[i][47:32] == key && notice_log[i][31:22] == page)
        return notice_log[i][49:48];
    end
    return -1;
  endfunction

  task automatic wait_notices(int from, int count, int limit = 5000);
    int waited;
    waited = 0;
    while (notice_log.size() < from + count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (notice_log.size() < from + count)
      fail($sformatf("%0d notices expected, %0d seen", count, notice_log.size() - from));
  endtask

  task automatic wait_descriptors(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (descriptor_log.size() < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (descriptor_log.size() < count)
      fail($sformatf("%0d descriptors expected, %0d seen", count, descriptor_log.size()));
  endtask

  // Start of every run
  task automatic start();
    set_profile(0, 100, 100, 8, 24, 0, 0);
    reset_both();
    if (!reset_seen)
      fail("reset was not seen");
  endtask

  // Four directory sets with four stress keys each, so that every way of
  // those sets holds a bucket and rows sit in both SRAM groups whatever the
  // way mapping
  localparam int STRESS_SETS = 4;
  localparam int STRESS_KEYS = 4 * STRESS_SETS;
  localparam int STRESS_RAMP_ROUNDS = 40;
  localparam int STRESS_CYCLES = 18000;

  bit stress_on = 0;
  int stress_round = 0;

  function automatic bit [15:0] stress_key(int index);
    return {4'(6 + index / STRESS_SETS), 5'h0D, 7'(16 + 29 * (index % STRESS_SETS))};
  endfunction

  // Round in which key k sends its first event. Keys join in the order 0, 2,
  // 4 to 14, 15, 13 to 1, so consecutive fills lie 14 to 18 turns apart. In
  // plain order key 15 and key 0 would fill one turn apart every 16 rounds,
  // and their descriptors would stall the pipeline.
  function automatic int stress_join(int index);
    return index % 2 == 0 ? index / 2 : STRESS_KEYS - 1 - index / 2;
  endfunction

  function automatic int stress_index(bit [15:0] key);
    for (int k = 0; k < STRESS_KEYS; k++) begin
      if (stress_key(k) == key)
        return k;
    end
    return -1;
  endfunction

  function automatic bit page_listed(bit [9:0] pages[$], bit [9:0] page);
    foreach (pages[i]) begin
      if (pages[i] == page)
        return 1;
    end
    return 0;
  endfunction

  // One dirty event per key and round, so every bucket gains one record a
  // round and, once all keys have joined, one bucket fills per round. The
  // event is a page of the key's stripe in flight dirtied again, a page that
  // a requeue notice sent back, or a fresh page.
  //
  // Two pages of each stripe in flight are invalidated, 6 and 10 turns after
  // the key's next dirty event. An invalidate is taken about four events
  // ahead of the dirty events pushed with it, so it meets an open bucket and
  // reads the row (with no bucket it touches no SRAM), and its neighbours are
  // keys of other sets and other buckets. A neighbour of its own set would
  // hold it for a slot, and one of its own key would join it into a run that
  // skips the reads. It skips pages that are queued again, so the counts
  // stay in step and the fills stay evenly spaced.
  task automatic stress_traffic();
    bit [9:0] open_pages[STRESS_KEYS][$];
    bit [9:0] flight_pages[STRESS_KEYS][$];
    bit [9:0] resend[STRESS_KEYS][$];
    int next_page[STRESS_KEYS];
    int inval_key[$];
    bit [9:0] inval_page[$];
    longint inval_turn[$];
    longint turn;
    int notices_read;

    foreach (next_page[k])
      next_page[k] = 64 * k;
    notices_read = notice_log.size();
    turn = 0;
    stress_round = 0;
    while (stress_on) begin
      for (int k = 0; k < STRESS_KEYS; k++) begin
        bit [9:0] page;
        if (stress_join(k) > stress_round)
          continue;
        while (stress_on && dirty_queue.size() >= 4)
          @(negedge core_clk);
        if (!stress_on)
          break;

        // The cache sends a requeued page again, unless it is queued already
        for (; notices_read < notice_log.size(); notices_read++) begin
          bit [63:0] notice;
          int owner;
          notice = notice_log[notices_read];
          owner = stress_index(notice[47:32]);
          if (owner >= 0 && notice[49:48] == ACTION_REQUEUE && !page_listed(open_pages[owner], notice[31:22])
              && !page_listed(resend[owner], notice[31:22]))
            resend[owner].push_back(notice[31:22]);
        end

        // Invalidates that are due
        while (inval_turn.size() > 0 && inval_turn[0] <= turn) begin
          int owner;
          owner = inval_key.pop_front();
          page = inval_page.pop_front();
          void'(inval_turn.pop_front());
          if (!page_listed(open_pages[owner], page) && !page_listed(resend[owner], page))
            send_inval(stress_key(owner), page);
        end

        // Two pages of the stripe in flight to invalidate, one to dirty again
        if (flight_pages[k].size() > 0) begin
          for (int i = flight_pages[k].size() - 1; i > 0; i--) begin
            int j;
            j = random_range(0, i);
            page = flight_pages[k][i];
            flight_pages[k][i] = flight_pages[k][j];
            flight_pages[k][j] = page;
          end
          inval_key.push_back(k);
          inval_page.push_back(flight_pages[k][0]);
          inval_turn.push_back(turn + 6);
          inval_key.push_back(k);
          inval_page.push_back(flight_pages[k][1]);
          inval_turn.push_back(turn + 10);
          if (chance(50) && !page_listed(resend[k], flight_pages[k][2]))
            resend[k].push_front(flight_pages[k][2]);
          flight_pages[k].delete();
        end

        if (resend[k].size() > 0) begin
          page = resend[k].pop_front();
        end else begin
          page = 10'(next_page[k]);
          next_page[k] = (next_page[k] + 1) % 1024;
        end
        void'(send_dirty(stress_key(k), page));
        open_pages[k].push_back(page);
        if (open_pages[k].size() == 16) begin
          flight_pages[k] = open_pages[k];
          open_pages[k].delete();
        end
        turn++;
      end
      stress_round++;
    end
  endtask

  // Workload
  task automatic test_workload();
    longint events_before;
    real same_rate;
    real cross_rate;
    start();

    // Same bucket
    measuring = 1;
    measure_count = 0;
    for (int group = 0; group < 64; group++)
      fill_stripe(16'h3A5C, group * 16);
    wait_events_taken();
    measuring = 0;
    same_rate = real'(measure_last - measure_first) / real'(measure_count - 1);
    $display("FIGURE same_bucket_cycles_per_event %0.3f", same_rate);
    if (measure_count != 1024)
      fail($sformatf("same-bucket measure took %0d events", measure_count));

    // Across buckets, one key per set and ageing off
    set_ctrl(0, 0);
    measuring = 1;
    measure_count = 0;
    for (int round = 0; round < 4; round++) begin
      for (int set_index = 0; set_index < 128; set_index++)
        void'(send_dirty({4'h5, 5'h0, set_index[6:0]}, round * 37 + set_index % 11));
    end
    wait_events_taken();
    measuring = 0;
    cross_rate = real'(measure_last - measure_first) / real'(measure_count - 1);
    $display("FIGURE cross_bucket_cycles_per_event %0.3f", cross_rate);
    flush_and_wait();

    // Two keys of one set in turn. The design holds an event while another key of its set is in
    // stages 3 or 4, so this rate misses one event per two cycles (design review, F1). It is printed,
    // not judged, and stays listed as an open miss.
    measuring = 1;
    measure_count = 0;
    for (int index = 0; index < 256; index++)
      void'(send_dirty({4'(6 + index % 2), 5'h0, 7'd3}, index / 2));
    wait_events_taken();
    measuring = 0;
    $display("FIGURE same_set_cycles_per_event %0.3f",
             real'(measure_last - measure_first) / real'(measure_count - 1));
    flush_and_wait();
    set_ctrl(1, 0);

    // Busy phase for power: ramp, stress window, then the queued events
    set_profile(0, 95, 95, 16, 64, 5, 1);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    stress_on = 1;
    fork
      stress_traffic();
    join_none
    while (stress_round < STRESS_RAMP_ROUNDS)
      @(negedge core_clk);

    $display("FIGURE stress_start_ns %0.1f", $realtime);
    events_before = model.events;
    wait_cycles(STRESS_CYCLES);
    $display("FIGURE stress_end_ns %0.1f", $realtime);
    $display("workload: %0d events in the %0d cycles of the stress window", model.events - events_before,
             STRESS_CYCLES);
    // Across buckets the pipeline takes one event per two cycles, and the window must stay near that
    if (model.events - events_before < STRESS_CYCLES * 45 / 100)
      fail($sformatf("stress window took %0d events in %0d cycles, below 0.45 a cycle",
                     model.events - events_before, STRESS_CYCLES));
    stress_on = 0;
    wait_events_taken();
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    set_profile(0, 100, 100, 8, 24, 0, 0);
    drain();
    flush_and_wait();
    drain();
    check_counters("workload");
    $display("workload: same bucket %0.3f, across buckets %0.3f cycles per event", same_rate, cross_rate);
  endtask

  // Scan shift, then back to functional operation
  task automatic test_shift();
    int shifts;
    start();
    fill_stripe(16'h0123, 0);
    wait_events_taken();
    wait_cycles(50);

    // Clocks stop before scan_en moves
    core_running = 0;
    apb_running = 0;
    #20;
    test_mode = 1;
    scan_en = 1;
    #5;
    shift_running = 1;
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    for (shifts = 0; shifts < 2500; shifts++) begin
      @(posedge shift_clk[0]);
      #0.5;
      scan_in[7:0] = random32();
      @(posedge shift_clk[1]);
      #0.5;
      scan_in[15:8] = random32();
      @(posedge shift_clk[2]);
      #0.5;
      scan_in[23:16] = random32();
      @(posedge shift_clk[3]);
      #0.5;
      scan_in[31:24] = random32();
    end
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    shift_running = 0;
    #20;
    scan_en = 0;
    scan_in = 0;
    #5;

    // Capture mode: the APB side runs on core_clk, so the master does too
    core_rst_n = 0;
    apb_rst_n = 0;
    apb_on_core = 1;
    apb_hold = 0.1;
    core_running = 1;
    wait_cycles(4);
    reset_seen = 1;
    wait_cycles(CORE_RESET_CYCLES + 4);
    #(0.37 * core_period);
    core_rst_n = 1;
    apb_rst_n = 1;
    wait_cycles(16);
    apb_expect(ADDR_ID, ID_VALUE, "capture");
    apb_write(ADDR_SCRATCH, 32'h600DCAFE);
    apb_expect(ADDR_SCRATCH, 32'h600DCAFE, "capture");
    apb_expect(ADDR_CTRL, 32'h2, "capture");
    set_age_period(32'h0123);
    apb_expect(ADDR_AGE_PERIOD, 32'h0123, "capture");
    fill_stripe(16'h0345, 20);
    void'(send_dirty(16'h0346, 5));
    drain();
    flush_and_wait();
    drain();
    if (find_descriptor(16'h0345, REASON_FULL) < 0 || find_descriptor(16'h0346, REASON_FLUSH) < 0)
      fail("no descriptors in capture mode");
    check_counters("capture");
    core_running = 0;
    #20;
    test_mode = 0;
    apb_on_core = 0;
    apb_hold = 1.0;
    #5;

    // Functional again after both resets
    core_rst_n = 0;
    apb_rst_n = 0;
    core_running = 1;
    apb_running = 1;
    wait_cycles(4);
    reset_seen = 1;
    reset_both();
    apb_expect(ADDR_ID, ID_VALUE, "after shift");
    apb_expect(ADDR_CTRL, 32'h2, "after shift");
    apb_expect(ADDR_AGE_PERIOD, 32'h400, "after shift");
    apb_expect(ADDR_SCRATCH, 32'h0, "after shift");
    check_counters("after shift");
    fill_stripe(16'h0456, 100);
    fill_stripe(16'h0457, 200);
    void'(send_dirty(16'h0458, 7));
    drain();
    flush_and_wait();
    drain();
    if (find_descriptor(16'h0456, REASON_FULL) < 0 || find_descriptor(16'h0458, REASON_FLUSH) < 0)
      fail("no descriptors after scan shift");
    check_counters("after shift");
  endtask

  // Row read before a delayed write-back. Four keys of one set hold every
  // way, and each ordered pair (X, Y) sends X1, X2, Y and X3 as distinct
  // pages, so that some pair shares an SRAM group whatever the way mapping.
  localparam int ROW_KEYS = 4;

  function automatic bit [15:0] row_key(int index);
    return {4'hB, 5'(index), 7'h5C};
  endfunction

  // Distinct pages of a key within a round, in scrambled page order
  function automatic bit [9:0] row_page(int round, int key_index, int count);
    return 10'(round * 32 + (count * 7 + 3 * key_index) % 32);
  endfunction

  task automatic row_read_cases();
    int gap_patterns[5][3] = '{'{0, 0, 0}, '{1, 1, 1}, '{2, 2, 2}, '{0, 0, 1}, '{0, 0, 2}};
    int round;
    round = 0;
    foreach (gap_patterns[pattern]) begin
      for (int ending = 0; ending < 2; ending++) begin
        bit [9:0] sent[ROW_KEYS][$];
        bit [31:0] frames[ROW_KEYS][$];
        int first;
        int marker;
        int issued[ROW_KEYS];
        int seen;
        int action;

        first = descriptor_log.size();
        marker = notice_log.size();

        // One record in every way first, so that the pattern reads rows
        for (int k = 0; k < ROW_KEYS; k++) begin
          bit [63:0] data;
          data = send_dirty(row_key(k), row_page(round, k, sent[k].size()));
          sent[k].push_back(data[31:22]);
          frames[k].push_back(data[31:0]);
        end
        wait_events_taken();
        wait_cycles(20);

        // X1 and X2 to X, then Y, then X3, with the pattern's gaps
        for (int x = 0; x < ROW_KEYS; x++) begin
          for (int y = 0; y < ROW_KEYS; y++) begin
            int order[4];
            if (x == y)
              continue;
            order = '{x, x, y, x};
            foreach (order[step]) begin
              bit [63:0] data;
              data = send_dirty(row_key(order[step]), row_page(round, order[step], sent[order[step]].size()));
              sent[order[step]].push_back(data[31:22]);
              frames[order[step]].push_back(data[31:0]);
              dirty_gaps.push_back(step == 0 ? 0 : gap_patterns[pattern][step - 1]);
            end
            wait_events_taken();
            wait_cycles(6);
          end
        end

        // Then every bucket fills to 16, or a flush takes it
        wait_cycles(LATE_CYCLES + 20);
        if (ending == 0) begin
          for (int k = 0; k < ROW_KEYS; k++) begin
            while (sent[k].size() < 16) begin
              bit [63:0] data;
              data = send_dirty(row_key(k), row_page(round, k, sent[k].size()));
              sent[k].push_back(data[31:22]);
              frames[k].push_back(data[31:0]);
            end
          end
          wait_events_taken();
          wait_descriptors(first + ROW_KEYS);
        end else begin
          flush_and_wait();
        end
        drain();

        // Every page once, with its frame, in its key's single descriptor
        issued = '{default: 0};
        for (int i = first; i < descriptor_log.size(); i++) begin
          for (int k = 0; k < ROW_KEYS; k++) begin
            if (descriptor_log[i].key == row_key(k)) begin
              issued[k]++;
              if (descriptor_log[i].reason != (ending == 0 ? REASON_FULL : REASON_FLUSH))
                fail($sformatf("row read round %0d: key %04h issued with reason %0d", round, row_key(k),
                               descriptor_log[i].reason));
            end
          end
        end
        for (int k = 0; k < ROW_KEYS; k++) begin
          if (issued[k] != 1)
            fail($sformatf("row read round %0d: key %04h gave %0d descriptors, expected 1", round, row_key(k), issued[k]));
          foreach (frames[k][n]) begin
            seen = 0;
            for (int i = first; i < descriptor_log.size(); i++) begin
              if (descriptor_log[i].key != row_key(k))
                continue;
              for (int r = 0; r < descriptor_log[i].count; r++) begin
                if (record_of(descriptor_log[i], r)[31:22] == sent[k][n]) begin
                  seen++;
                  if (record_of(descriptor_log[i], r) != frames[k][n])
                    fail($sformatf("row read round %0d: key %04h page %0d has frame %06h, sent %06h", round,
                                   row_key(k), sent[k][n], record_of(descriptor_log[i], r)[21:0], frames[k][n][21:0]));
                end
              end
            end
            if (seen != 1)
              fail($sformatf("row read round %0d (gaps %0d %0d %0d): key %04h page %0d is in %0d descriptor records",
                             round, gap_patterns[pattern][0], gap_patterns[pattern][1], gap_patterns[pattern][2],
                             row_key(k), sent[k][n], seen));
            seen = 0;
            for (int i = marker; i < notice_log.size(); i++) begin
              if (notice_log[i][47:32] == row_key(k) && notice_log[i][31:22] == sent[k][n])
                seen++;
            end
            action = notice_action(marker, row_key(k), sent[k][n]);
            if (seen != 1 || action != ACTION_CLEAN)
              fail($sformatf("row read round %0d: key %04h page %0d has %0d notices, action %0d, expected one clean",
                             round, row_key(k), sent[k][n], seen, action));
          end
        end
        round++;
      end
    end
    $display("cases: row read before write-back, %0d rounds", round);
  endtask

  // Flush while a full bucket holds the pipeline
  task automatic flush_behind_stall_cases();
    bit [15:0] blocker;
    bit [15:0] held;
    bit [15:0] behind[3];
    bit [31:0] status;
    int polls;
    int run_length;
    int trailing;
    int padding;
    int first;

    blocker = 16'h0A11;
    held = 16'h0B12;
    behind = '{{4'hC, 5'h03, 7'h2B}, {4'hC, 5'h03, 7'h2C}, {4'hC, 5'h03, 7'h2D}};
    for (int variant = 0; variant < 16; variant++) begin
      run_length = 1 + variant % 2;
      trailing = (variant / 2) % 2 == 0 ? 1 : 3;
      padding = variant / 4;
      first = descriptor_log.size();

      // Invalidates of pages that are not queued change no bucket, and only
      // shift the alignment of the events below
      for (int i = 0; i < padding; i++)
        send_inval(16'h0F99, 10'(i));
      wait_events_taken();

      // The blocker fills the snapshot register, which the held descriptor
      // stream keeps busy, so the 16th record of the held key stops the
      // pipeline at the insert stage
      desc_ready_percent = 0;
      fill_stripe(blocker, 0);
      for (int page = 0; page < 16 - run_length; page++)
        void'(send_dirty(held, 10'(page)));
      wait_events_taken();
      wait_cycles(6);
      for (int page = 16 - run_length; page < 16; page++)
        void'(send_dirty(held, 10'(page)));
      for (int i = 0; i < trailing; i++)
        void'(send_dirty(behind[i], 10'(40 + variant)));
      wait_events_taken(400);
      wait_cycles(12);

      set_ctrl(model.age_enable, 1);
      desc_ready_percent = 100;
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, status);
        polls++;
      end while (status[8] && polls < 2000);
      if (status[8])
        fail("flush behind a stall: STATUS.flush_busy stays set");
      while (desc_valid || beat_index != 0)
        @(negedge core_clk);
      wait_cycles(4);
      if (model.flush_missed() != "")
        fail($sformatf("flush behind a stall, run %0d, %0d behind, %0d padding: open buckets left:%s",
                       run_length, trailing, padding, model.flush_missed()));
      flush_active = 0;
      for (int i = 0; i < trailing; i++) begin
        if (find_descriptor(behind[i], REASON_FLUSH, first) < 0)
          fail($sformatf("flush behind a stall, run %0d, %0d behind, %0d padding: key %04h not issued by the flush",
                         run_length, trailing, padding, behind[i]));
      end
      drain();
    end
    $display("cases: flush behind a stalled pipeline, 16 variants");
  endtask

  // Every way of one set ageing together
  localparam int AGE_TEST_PERIOD = 4;

  task automatic ageing_full_set_cases();
    bit [15:0] keys[4];
    longint opened[4];
    longint limit;
    longint latest;
    int first;
    int index;

    set_age_period(AGE_TEST_PERIOD);
    set_ctrl(1, 0);
    for (int round = 0; round < 3; round++) begin
      first = descriptor_log.size();
      foreach (keys[way]) begin
        keys[way] = {4'hE, 5'(way + 4 * round), 7'h3C};
        void'(send_dirty(keys[way], 10'(7 + way)));
        wait_events_taken();
        opened[way] = last_dirty_cycle;
        wait_cycles(round * 3);
      end
      wait_descriptors(first + 4, 3 * AGE_TEST_PERIOD * 16 + 200);

      // Each leaves within two periods of its first record, plus 8 cycles for
      // each bucket ahead and the pipeline
      latest = 0;
      foreach (keys[way]) begin
        index = find_descriptor(keys[way], -1, first);
        if (index < 0) begin
          fail($sformatf("full set ageing round %0d: key %04h was not issued", round, keys[way]));
          continue;
        end
        if (descriptor_log[index].reason != REASON_AGED)
          fail($sformatf("full set ageing round %0d: key %04h issued with reason %0d", round, keys[way],
                         descriptor_log[index].reason));
        limit = opened[way] + 2 * AGE_TEST_PERIOD * 16 + 8 * 4 + 24;
        if (descriptor_log[index].cycle > limit)
          fail($sformatf("full set ageing round %0d: key %04h issued %0d cycles after its first record, limit %0d",
                         round, keys[way], descriptor_log[index].cycle - opened[way], limit - opened[way]));
        if (descriptor_log[index].cycle - opened[way] > latest)
          latest = descriptor_log[index].cycle - opened[way];
      end
      $display("cases: full set ageing round %0d, latest issue %0d cycles after its first record", round, latest);
      drain();
    end
    set_ctrl(0, 0);
    set_age_period('h400);
  endtask

  // Requests that meet
  task automatic test_cases();
    int first;
    int index;
    int marker;
    bit [63:0] data;
    bit [63:0] second;
    longint aged_cycle;
    int entries;
    bit [31:0] value;
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    start();
    set_ctrl(0, 0);

    // Dirty and invalidate of one page in the same cycle
    void'(send_dirty(16'h0101, 40));
    wait_events_taken();
    wait_cycles(10);
    data = make_event(16'h0101, 40);
    pair_queue.push_back({16'h0, 16'h0101, 10'd40, 22'h0});
    pair_queue.push_back(data);
    wait_events_taken();
    if (last_dirty_cycle != last_inval_cycle)
      fail("the same-cycle pair was not taken in one cycle");

    // Repeat with another frame
    void'(send_dirty(16'h0102, 9));
    void'(send_dirty(16'h0102, 3));
    wait_events_taken();
    wait_cycles(10);
    second = send_dirty(16'h0102, 9);

    // Invalidate of a queued page, and of a page that is not queued
    void'(send_dirty(16'h0103, 1));
    void'(send_dirty(16'h0103, 2));
    void'(send_dirty(16'h0103, 3));
    wait_events_taken();
    send_inval(16'h0103, 2);
    send_inval(16'h0103, 700);
    send_inval(16'h0104, 5);
    wait_events_taken();
    wait_cycles(20);
    first = descriptor_log.size();
    flush_and_wait();
    index = find_descriptor(16'h0101, REASON_FLUSH, first);
    if (index < 0 || descriptor_log[index].count != 1 || record_of(descriptor_log[index], 0) != data[31:0])
      fail("same-cycle dirty and invalidate: the page is not queued with the dirty frame");
    index = find_descriptor(16'h0102, REASON_FLUSH, first);
    if (index < 0 || descriptor_log[index].count != 2 || record_of(descriptor_log[index], 1) != second[31:0])
      fail("repeat: the count moved or the frame was not taken");
    index = find_descriptor(16'h0103, REASON_FLUSH, first);
    if (index < 0 || descriptor_log[index].count != 2 || record_of(descriptor_log[index], 1)[31:22] != 3)
      fail("invalidate of a queued page: the record was not removed");
    if (find_descriptor(16'h0104, -1, first) >= 0)
      fail("invalidate of an absent page opened a bucket");
    apb_expect(ADDR_REPEATS, 1, "repeat count");

    // Invalidate and dirty of in-flight pages, then a passed program
    cpl_hold = 1;
    first = descriptor_log.size();
    marker = notice_log.size();
    fill_stripe(16'h0205, 100);
    wait_descriptors(first + 1);
    send_inval(16'h0205, 100);
    send_inval(16'h0205, 101);
    wait_events_taken();
    void'(send_dirty(16'h0205, 101));
    void'(send_dirty(16'h0205, 102));
    wait_events_taken();
    wait_cycles(20);
    cpl_hold = 0;
    wait_notices(marker, 16);
    if (notice_action(marker, 16'h0205, 100) != ACTION_DROPPED)
      fail("invalidated in-flight page is not dropped");
    if (notice_action(marker, 16'h0205, 101) != ACTION_DIRTY)
      fail("invalidated then dirtied in-flight page does not stay dirty");
    if (notice_action(marker, 16'h0205, 102) != ACTION_DIRTY)
      fail("dirtied in-flight page does not stay dirty");
    if (notice_action(marker, 16'h0205, 103) != ACTION_CLEAN)
      fail("untouched page is not clean");
    first = descriptor_log.size();
    flush_and_wait();
    index = find_descriptor(16'h0205, REASON_FLUSH, first);
    if (index < 0 || descriptor_log[index].count != 2)
      fail("re-dirtied in-flight pages were not queued again");
    drain();

    // Completions whose tag is not in flight
    marker = notice_log.size();
    value = model.cpl_dropped;
    cpl_queue.push_back({23'h0, 1'b0, last_tag});
    cpl_due.push_back(cycle);
    cpl_queue.push_back({23'h0, 1'b0, last_tag ^ 8'h80});
    cpl_due.push_back(cycle);
    wait_cycles(100);
    if (notice_log.size() != marker)
      fail("a completion not in flight produced notices");
    apb_expect(ADDR_CPL_DROPPED, value + 2, "dropped completions");

    // Failed program
    cpl_hold = 1;
    first = descriptor_log.size();
    marker = notice_log.size();
    fill_stripe(16'h0306, 500);
    wait_descriptors(first + 1);
    send_inval(16'h0306, 503);
    void'(send_dirty(16'h0306, 504));
    wait_events_taken();
    wait_cycles(20);
    cpl_queue[0][8] = 1;
    cpl_hold = 0;
    wait_notices(marker, 16);
    if (notice_action(marker, 16'h0306, 503) != ACTION_DROPPED)
      fail("failed program: invalidated page is not dropped");
    if (notice_action(marker, 16'h0306, 504) != ACTION_DIRTY)
      fail("failed program: re-dirtied page does not stay dirty");
    if (notice_action(marker, 16'h0306, 505) != ACTION_REQUEUE)
      fail("failed program: untouched page is not requeued");
    drain();

    // Full in-flight table: stripes are sent one at a time until one waits
    cpl_hold = 1;
    first = descriptor_log.size();
    entries = 0;
    while (entries <= ENTRIES) begin
      fill_stripe(16'h0400 + entries, 0);
      wait_events_taken();
      wait_cycles(60);
      if (descriptor_log.size() != first + entries + 1)
        break;
      entries++;
    end
    $display("cases: the in-flight table took %0d stripes", entries);
    if (entries != ENTRIES)
      fail($sformatf("full in-flight table: %0d stripes in flight, expected %0d", entries, ENTRIES));
    apb_read(ADDR_STATUS, value);
    if (value[6:0] != entries)
      fail($sformatf("full in-flight table: STATUS reads %0d entries, %0d sent", value[6:0], entries));

    // The waiting bucket's pages change while it waits for an entry
    void'(send_dirty(16'h0400 + entries, 3));
    send_inval(16'h0400 + entries, 4);
    for (int i = 0; i < 40; i++)
      void'(send_dirty(16'h0500, i));
    wait_cycles(300);
    $display("cases: %0d of 42 events taken behind a full in-flight table", 42 - dirty_queue.size() - dirty_valid - inval_queue.size() - inval_valid);
    if (dirty_queue.size() == 0)
      fail("full in-flight table: the intake did not stop");
    marker = dirty_queue.size();
    wait_cycles(200);
    if (dirty_queue.size() != marker || dirty_ready)
      fail("full in-flight table: events were taken while no entry was free");

    // One completion frees an entry, the waiting stripe leaves, then the rest
    marker = notice_log.size();
    cpl_queue = cpl_queue[0:0];
    cpl_due = cpl_due[0:0];
    cpl_hold = 0;
    wait_descriptors(first + entries + 1);
    for (int i = 1; i < entries; i++)
      queue_completion(descriptor_log[first + i].tag);
    drain();
    if (notice_action(marker, 16'h0400 + entries, 3) != ACTION_DIRTY)
      fail("page dirtied while its stripe waited for an entry does not stay dirty");
    if (notice_action(marker, 16'h0400 + entries, 4) != ACTION_DROPPED)
      fail("page invalidated while its stripe waited for an entry is not dropped");
    flush_and_wait();
    drain();

    // Full directory set: one of the four open ways leaves as evicted
    first = descriptor_log.size();
    for (int way = 0; way < 4; way++)
      void'(send_dirty({4'h7, 5'(way), 7'h11}, 10 + way));
    wait_events_taken();
    wait_cycles(20);
    void'(send_dirty({4'h7, 5'h4, 7'h11}, 14));
    wait_events_taken();
    wait_descriptors(first + 1);
    if (descriptor_log.size() != first + 1 || descriptor_log[first].reason != REASON_EVICTED)
      fail("full directory set: no evicted descriptor");
    else if (descriptor_log[first].key[15:7] > {4'h7, 5'h3} || descriptor_log[first].key[6:0] != 7'h11)
      fail("full directory set: the new key was evicted");
    flush_and_wait();
    if (descriptor_log.size() != first + 5)
      fail($sformatf("full directory set: %0d descriptors in all, expected 5", descriptor_log.size() - first));
    drain();

    // A dirty and an invalidate of one page around the eviction of its bucket
    for (int spacing = 0; spacing < 12; spacing++) begin
      for (int way = 0; way < 4; way++)
        void'(send_dirty({4'h9, 5'(way), 7'h35}, 1));
      wait_events_taken();
      wait_cycles(20);
      for (int way = 0; way < 4; way++)
        void'(send_dirty({4'h9, 5'(way), 7'h35}, 50 + spacing));
      void'(send_dirty({4'h9, 5'h4, 7'h35}, 2));
      wait_cycles(spacing);
      for (int way = 0; way < 4; way++)
        send_inval({4'h9, 5'(way), 7'h35}, 50 + spacing);
      wait_events_taken();
      wait_cycles(20);
      flush_and_wait();
      drain();
    end

    // Two buckets due for ageing at once; a period below 4 acts as 4
    set_age_period(1);
    set_ctrl(1, 0);
    first = descriptor_log.size();
    void'(send_dirty(16'h0611, 1));
    void'(send_dirty(16'h0612, 2));
    wait_events_taken();
    wait_descriptors(first + 2, 2 * 64 + 512 + 200);
    if (descriptor_log.size() >= first + 2 && (descriptor_log[first].reason != REASON_AGED || descriptor_log[first + 1].reason != REASON_AGED))
      fail("two buckets due at once were not both issued aged");
    set_ctrl(0, 0);
    set_age_period('h400);
    drain();

    // Eviction takes the oldest age stamp. The aged issue of a marker bucket
    // shows when the epoch advanced, to within the 512 cycles of the walk, so
    // a bucket opened at once is one epoch older than buckets opened between
    // one period and one and a half periods later.
    set_age_period(64);
    set_ctrl(1, 0);
    first = descriptor_log.size();
    void'(send_dirty(16'h0677, 1));
    wait_descriptors(first + 1, 3000);
    aged_cycle = cycle;
    if (descriptor_log.size() > first && descriptor_log[first].reason != REASON_AGED)
      fail("marker bucket was not issued aged");
    void'(send_dirty({4'h8, 5'h0, 7'h2B}, 20));
    wait_events_taken();
    while (cycle < aged_cycle + 64 * 16 + 16)
      @(negedge core_clk);
    for (int way = 1; way < 4; way++)
      void'(send_dirty({4'h8, 5'(way), 7'h2B}, 20 + way));
    wait_events_taken();
    wait_cycles(10);
    void'(send_dirty({4'h8, 5'h4, 7'h2B}, 24));
    wait_events_taken();
    wait_descriptors(first + 2, 200);
    if (cycle > aged_cycle + 64 * 24)
      fail("oldest-way eviction: the bench left its epoch window");
    if (descriptor_log.size() < first + 2 || descriptor_log[first + 1].reason != REASON_EVICTED
        || descriptor_log[first + 1].key != {4'h8, 5'h0, 7'h2B})
      fail("oldest-way eviction: the bucket with the oldest age stamp was not the one evicted");
    set_ctrl(0, 0);
    set_age_period('h400);
    flush_and_wait();
    drain();

    // Dirty and invalidate pairs while buckets leave aged
    set_age_period(4);
    set_ctrl(1, 0);
    for (int pair = 0; pair < 160; pair++) begin
      bit [15:0] key;
      key = 16'h0680 + pair % 4;
      void'(send_dirty(key, 5));
      void'(send_dirty(key, 100 + pair));
      wait_events_taken();
      wait_cycles(pair % 11);
      send_inval(key, 100 + pair);
      wait_events_taken();
    end
    set_ctrl(0, 0);
    set_age_period('h400);
    drain();
    flush_and_wait();
    drain();

    // Flush while events arrive
    traffic_keys = {16'h0700, 16'h0701, 16'h0702, 16'h0783, 16'h0704, 16'h0705};
    traffic_pages = 64;
    traffic_inval_percent = 30;
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_cycles(200);
    flush_and_wait();
    wait_cycles(100);
    traffic_on = 0;
    drain();
    flush_and_wait();
    drain();

    row_read_cases();
    flush_behind_stall_cases();
    ageing_full_set_cases();

    // APB during a core reset: error, read 0, write lost
    apb_write(ADDR_SCRATCH, 32'h5A5A0001);
    fork
      core_reset(200);
      begin
        wait_cycles(60);
        apb_access(0, ADDR_CTRL, 0, rdata, slverr, completed);
        if (!completed || !slverr || rdata != 0)
          fail($sformatf("CTRL read during core reset: completed %0d error %0d data %08h", completed, slverr, rdata));
        apb_access(1, ADDR_AGE_PERIOD, 32'h55, rdata, slverr, completed);
        if (!completed || !slverr)
          fail($sformatf("AGE_PERIOD write during core reset: completed %0d error %0d", completed, slverr));
        apb_access(0, ADDR_SCRATCH, 0, rdata, slverr, completed);
        if (!completed || slverr || rdata != 32'h5A5A0001)
          fail("SCRATCH is not readable during a core reset");
        apb_access(0, ADDR_ID, 0, rdata, slverr, completed);
        if (!completed || slverr || rdata != ID_VALUE)
          fail($sformatf("ID read during core reset: completed %0d error %0d data %08h", completed, slverr, rdata));
        apb_access(1, ADDR_SCRATCH, 32'h5A5A0002, rdata, slverr, completed);
        if (!completed || slverr)
          fail("SCRATCH is not writable during a core reset");
        apb_access(0, ADDR_SCRATCH, 0, rdata, slverr, completed);
        if (rdata != 32'h5A5A0002)
          fail($sformatf("SCRATCH written during a core reset reads %08h", rdata));
      end
    join
    wait_cycles(10);
    apb_expect(ADDR_AGE_PERIOD, 32'h400, "write during core reset");
    apb_expect(ADDR_SCRATCH, 32'h5A5A0002, "SCRATCH across core reset");

    // An access set up during an APB reset is answered normally after it
    fork
      apb_reset(12);
      begin
        #30;
        apb_access(0, ADDR_ID, 0, rdata, slverr, completed);
        if (!apb_last_setup_in_reset || apb_last_cut)
          fail("APB access was not set up inside the APB reset");
        if (!completed || slverr || rdata != ID_VALUE)
          fail($sformatf("ID read set up during an APB reset: completed %0d error %0d data %08h", completed, slverr, rdata));
      end
    join
    apb_expect(ADDR_SCRATCH, 0, "SCRATCH after APB reset");

    // A core register read whose access phase the APB reset cuts
    fork
      begin
        apb_access(0, ADDR_EVENTS, 0, rdata, slverr, completed);
        if (!completed || !apb_last_cut || !slverr)
          fail($sformatf("EVENTS read cut by an APB reset: completed %0d cut %0d error %0d", completed, apb_last_cut, slverr));
      end
      begin
        repeat (2) @(posedge apb_clk);
        apb_reset();
      end
    join
    apb_expect(ADDR_ID, ID_VALUE, "after a cut access");

    drain();
    check_counters("cases");
  endtask

  // Register map
  task automatic test_registers();
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    bit [11:0] unmapped[5] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    start();

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "reset");
    apb_expect(ADDR_CTRL, 32'h2, "reset");
    apb_expect(ADDR_AGE_PERIOD, 32'h400, "reset");
    apb_expect(ADDR_STATUS, 32'h0, "reset");
    apb_expect(ADDR_EVENTS, 32'h0, "reset");
    apb_expect(ADDR_STRIPES, 32'h0, "reset");
    apb_expect(ADDR_CPL_DROPPED, 32'h0, "reset");
    apb_expect(ADDR_NOTICES, 32'h0, "reset");
    apb_expect(ADDR_REPEATS, 32'h0, "reset");
    apb_expect(ADDR_SCRATCH, 32'h0, "reset");

    // Unlisted addresses
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, rdata, slverr, completed);
      if (!completed || !slverr || rdata != 0)
        fail($sformatf("read of unlisted %03h: error %0d data %08h", unmapped[i], slverr, rdata));
      apb_access(1, unmapped[i], 32'hFFFFFFFF, rdata, slverr, completed);
      if (!completed || !slverr)
        fail($sformatf("write of unlisted %03h: error %0d", unmapped[i], slverr));
    end

    // Byte lanes ignored
    apb_expect(12'h003, ID_VALUE, "address bits 1:0");
    apb_write(12'h026, 32'hC0FFEE11);
    apb_expect(ADDR_SCRATCH, 32'hC0FFEE11, "address bits 1:0");

    // Writable fields
    apb_write(ADDR_SCRATCH, 32'hFFFFFFFF);
    apb_expect(ADDR_SCRATCH, 32'hFFFFFFFF, "SCRATCH");
    apb_write(ADDR_SCRATCH, 32'hA5A55A5A);
    apb_expect(ADDR_SCRATCH, 32'hA5A55A5A, "SCRATCH");
    set_age_period(32'hFFFFFFFF);
    apb_expect(ADDR_AGE_PERIOD, 32'h0000FFFF, "AGE_PERIOD width");
    set_age_period(32'h1234);
    apb_expect(ADDR_AGE_PERIOD, 32'h1234, "AGE_PERIOD");
    apb_expect(ADDR_CTRL, 32'h2, "CTRL after an AGE_PERIOD write");
    set_ctrl(0, 0);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");
    apb_write(ADDR_CTRL, 32'hFFFFFFFE);
    model.set_ageing(1, model.age_period, cycle);
    apb_expect(ADDR_CTRL, 32'h2, "CTRL unused bits");

    // Flush busy while the back-end stalls
    set_profile(0, 0, 100, 8, 24, 0, 0);
    void'(send_dirty(16'h0900, 1));
    void'(send_dirty(16'h0901, 1));
    wait_events_taken();
    wait_cycles(40);
    model.flush_request();
    flush_active = 1;
    apb_write(ADDR_CTRL, 32'h3);
    model.flush_confirm();
    apb_read(ADDR_STATUS, rdata);
    if (!rdata[8])
      fail("STATUS.flush_busy is clear while the flush is stalled");
    apb_expect(ADDR_CTRL, 32'h3, "CTRL during a stalled flush");
    set_profile(0, 100, 100, 8, 24, 0, 0);
    flush_and_wait();
    apb_expect(ADDR_CTRL, 32'h2, "CTRL after the flush");

    // Entries in flight
    cpl_hold = 1;
    fill_stripe(16'h0910, 0);
    fill_stripe(16'h0911, 0);
    fill_stripe(16'h0912, 0);
    wait_descriptors(5);
    wait_cycles(20);
    apb_expect(ADDR_STATUS, 32'h3, "STATUS entries in flight");
    cpl_hold = 0;
    drain();
    check_counters("registers");

    // Core reset clears the core side, SCRATCH stays
    set_age_period(32'h77);
    set_ctrl(0, 0);
    core_reset();
    wait_cycles(8);
    apb_expect(ADDR_CTRL, 32'h2, "CTRL after core reset");
    apb_expect(ADDR_AGE_PERIOD, 32'h400, "AGE_PERIOD after core reset");
    apb_expect(ADDR_SCRATCH, 32'hA5A55A5A, "SCRATCH after core reset");
    apb_expect(ADDR_EVENTS, 32'h0, "EVENTS after core reset");
    apb_expect(ADDR_NOTICES, 32'h0, "NOTICES after core reset");

    // APB reset clears SCRATCH, the core side stays
    set_age_period(32'h66);
    apb_reset();
    wait_cycles(8);
    apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after APB reset");
    apb_expect(ADDR_AGE_PERIOD, 32'h66, "AGE_PERIOD after APB reset");
  endtask

  // Notice timing against events near T-7
  task automatic present_notice_at(longint transfer_cycle);
    while (cycle < transfer_cycle - 1)
      @(negedge core_clk);
    notice_ready = 1;
    @(negedge core_clk);
    notice_ready = 0;
    if (last_notice_cycle != transfer_cycle)
      fail($sformatf("notice did not transfer in the planned cycle %0d", transfer_cycle));
  endtask

  task automatic wait_notice_valid();
    int waited;
    waited = 0;
    while (!notice_valid && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!notice_valid)
      fail("no notice offered");
  endtask

  task automatic event_now(bit inval, bit [15:0] key, bit [9:0] page, output longint accepted);
    longint previous_cycle;
    previous_cycle = inval ? last_inval_cycle : last_dirty_cycle;
    if (inval)
      send_inval(key, page);
    else
      void'(send_dirty(key, page));
    while ((inval ? last_inval_cycle : last_dirty_cycle) == previous_cycle)
      @(negedge core_clk);
    accepted = inval ? last_inval_cycle : last_dirty_cycle;
  endtask

  task automatic test_notice_window();
    longint accepted;
    longint other;
    int marker;
    int action;
    bit [15:0] key;
    start();
    set_ctrl(0, 0);
    key = 16'h0A0B;
    notice_manual = 1;
    notice_ready = 0;

    for (int round = 0; round < 2; round++) begin
      marker = notice_log.size();
      fill_stripe(key, 64 * round);
      wait_events_taken();
      wait_notice_valid();
      wait_cycles(10);

      // Record 0: dirty at T-7 must say stays dirty
      event_now(0, key, 64 * round + 0, accepted);
      present_notice_at(accepted + 7);
      if (notice_action(marker, key, 64 * round) != ACTION_DIRTY)
        fail($sformatf("dirty accepted at T-7 not reflected: action %0d", notice_action(marker, key, 64 * round)));

      // Record 1: dirty at T-6 may go either way
      wait_notice_valid();
      event_now(0, key, 64 * round + 1, accepted);
      present_notice_at(accepted + 6);
      $display("notice window: dirty at T-6 gave action %0d", notice_action(marker, key, 64 * round + 1));

      // Record 2: invalidate at T-7 must say dropped
      wait_notice_valid();
      event_now(1, key, 64 * round + 2, accepted);
      present_notice_at(accepted + 7);
      if (notice_action(marker, key, 64 * round + 2) != ACTION_DROPPED)
        fail($sformatf("invalidate accepted at T-7 not reflected: action %0d", notice_action(marker, key, 64 * round + 2)));

      // Record 3: dirty at T-8, invalidate at T-3
      wait_notice_valid();
      event_now(0, key, 64 * round + 3, accepted);
      wait_cycles(4);
      event_now(1, key, 64 * round + 3, other);
      present_notice_at(accepted + 8);
      action = notice_action(marker, key, 64 * round + 3);
      if (action != ACTION_DIRTY && action != ACTION_DROPPED)
        fail($sformatf("dirty at T-8 then invalidate at T-3 gave action %0d", action));

      // Record 4: nothing happened
      wait_notice_valid();
      present_notice_at(cycle + 3);
      if (notice_action(marker, key, 64 * round + 4) != ACTION_CLEAN)
        fail("untouched record is not clean");

      // Record 5: invalidate long before, dirty at T-7
      wait_notice_valid();
      event_now(1, key, 64 * round + 5, other);
      wait_cycles(12);
      event_now(0, key, 64 * round + 5, accepted);
      present_notice_at(accepted + 7);
      if (notice_action(marker, key, 64 * round + 5) != ACTION_DIRTY)
        fail("invalidate then dirty at T-7 does not stay dirty");

      // The rest at once, and the re-dirtied pages flushed and answered
      notice_manual = 0;
      notice_ready_percent = 100;
      wait_notices(marker, 16);
      flush_and_wait();
      drain();
      notice_manual = 1;
      notice_ready = 0;
    end
    notice_manual = 0;
    drain();
    if (notice_action_changes > 0)
      $display("notice window: the action of a waiting notice changed %0d times", notice_action_changes);
    check_counters("notice window");
  endtask

  // Resets alone, together, in traffic and at their minimum length
  task automatic check_first_cycle_after_reset();
    int waited;
    longint previous_cycle;
    wait (!core_rst_n);
    wait_cycles(5);
    previous_cycle = last_dirty_cycle;
    void'(send_dirty(16'h0C00, random_range(0, 1023)));
    @(negedge core_clk);
    while (!core_rst_n)
      @(negedge core_clk);
    waited = 0;
    while (last_dirty_cycle == previous_cycle && waited < 40) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited > 5)
      fail($sformatf("first event after core reset taken %0d cycles after it ended", waited));
  endtask

  // Ageing across a core reset. The reset falls part-way through an epoch
  // with buckets open, and the buckets opened after it must still leave aged
  // within two periods of their first record.
  task automatic ageing_across_reset();
    bit [15:0] keys[6];
    longint opened[6];
    longint limit;
    int first;
    int index;

    // Five keys of one set, so the last evicts, and the others open or due at the reset
    set_profile(0, 100, 100, 8, 24, 0, 0);
    set_age_period(AGE_TEST_PERIOD);
    set_ctrl(1, 0);
    for (int i = 0; i < 5; i++)
      void'(send_dirty({4'hD, 5'(i), 7'h51}, 10'(i)));
    wait_events_taken();
    wait_cycles(AGE_TEST_PERIOD * 24 + 5);
    core_reset();
    wait_cycles(8);
    apb_expect(ADDR_AGE_PERIOD, 32'h0400, "AGE_PERIOD after a core reset");
    apb_expect(ADDR_CTRL, 32'h2, "CTRL after a core reset");

    // New buckets in six sets, opened across several epochs
    set_age_period(AGE_TEST_PERIOD);
    first = descriptor_log.size();
    foreach (keys[i]) begin
      keys[i] = {4'hD, 5'(i + 8), 7'(7'h51 + i)};
      void'(send_dirty(keys[i], 10'(i)));
      wait_events_taken();
      opened[i] = last_dirty_cycle;
      wait_cycles(23);
    end
    wait_descriptors(first + 6, 3 * AGE_TEST_PERIOD * 16 + 400);
    foreach (keys[i]) begin
      index = find_descriptor(keys[i], -1, first);
      if (index < 0) begin
        fail($sformatf("ageing after a core reset: key %04h was not issued", keys[i]));
        continue;
      end
      if (descriptor_log[index].reason != REASON_AGED)
        fail($sformatf("ageing after a core reset: key %04h issued with reason %0d", keys[i],
                       descriptor_log[index].reason));
      limit = opened[i] + 2 * AGE_TEST_PERIOD * 16 + 8 * 6 + 24;
      if (descriptor_log[index].cycle > limit)
        fail($sformatf("ageing after a core reset: key %04h issued %0d cycles after its first record, limit %0d",
                       keys[i], descriptor_log[index].cycle - opened[i], limit - opened[i]));
    end
    drain();
    set_age_period('h400);
  endtask

  task automatic test_resets();
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    start();
    traffic_keys = {16'h0C01, 16'h0C02, 16'h0C03, 16'h0C81, 16'h0D01, 16'h0E01};
    traffic_pages = 48;
    traffic_inval_percent = 25;
    set_profile(10, 85, 85, 20, 200, 10, 2);

    // Core reset alone in mid-traffic, stripes in flight that the back-end drops
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_cycles(1500);
    cpl_hold = 1;
    wait_cycles(200);
    traffic_on = 0;
    wait_cycles(1);
    fork
      core_reset();
      check_first_cycle_after_reset();
      begin
        wait_cycles(15);
        apb_access(0, ADDR_EVENTS, 0, rdata, slverr, completed);
        if (!completed || !slverr || rdata != 0)
          fail("EVENTS read during core reset did not answer with an error");
      end
    join
    cpl_hold = 0;
    run_traffic(1500);
    drain();
    check_counters("after core reset in traffic");

    // APB reset alone in mid-traffic and in mid-access
    set_age_period(32'h0300);
    fork
      run_traffic(800);
      begin
        wait_cycles(200);
        fork
          apb_access(0, ADDR_NOTICES, 0, rdata, slverr, completed);
          begin
            #25;
            apb_reset();
          end
        join
        if (!completed)
          fail("NOTICES read cut by an APB reset never ended");
      end
    join
    apb_expect(ADDR_SCRATCH, 0, "SCRATCH after APB reset");
    apb_expect(ADDR_AGE_PERIOD, 32'h0300, "AGE_PERIOD kept across APB reset");
    drain();
    check_counters("after APB reset in traffic");

    // APB access in the first cycle after the APB reset
    apb_write(ADDR_SCRATCH, 32'h1234);
    fork
      apb_reset();
      begin
        @(posedge apb_rst_n);
        apb_access(0, ADDR_ID, 0, rdata, slverr, completed);
        if (!completed || slverr || rdata != ID_VALUE)
          fail($sformatf("first APB access after the APB reset: completed %0d error %0d data %08h", completed, slverr, rdata));
      end
    join

    // Both together at minimum length, after random traffic
    for (int round = 0; round < 3; round++) begin
      run_traffic(random_range(300, 900));
      fork
        core_reset();
        apb_reset();
        check_first_cycle_after_reset();
      join
      wait_cycles(4);
      apb_expect(ADDR_ID, ID_VALUE, "after both resets");
      apb_expect(ADDR_CTRL, 32'h2, "after both resets");
      apb_expect(ADDR_EVENTS, model.events, "after both resets");
    end

    ageing_across_reset();

    // Each reset again in mid-traffic, then normal operation
    set_profile(0, 100, 100, 8, 40, 0, 0);
    fork
      run_traffic(1200);
      begin
        wait_cycles(random_range(100, 400));
        core_reset();
        wait_cycles(random_range(100, 400));
        apb_reset();
      end
    join
    fill_stripe(16'h0C77, 300);
    drain();
    flush_and_wait();
    drain();
    check_counters("resets");
  endtask

  // Crossings between the APB and core clocks
  task automatic counter_bounds(bit [11:0] address);
    longint low;
    longint high;
    bit [31:0] value;
    case (address)
      ADDR_EVENTS: low = model.events;
      ADDR_STRIPES: low = model.stripes;
      default: low = model.notices;
    endcase
    apb_read(address, value);
    case (address)
      ADDR_EVENTS: high = model.events;
      ADDR_STRIPES: high = model.stripes;
      default: high = model.notices;
    endcase
    // The counter may trail the port by a few cycles
    if (longint'(value) < low - 16 || longint'(value) > high)
      fail($sformatf("counter %03h read %0d outside %0d to %0d", address, value, low, high));
  endtask

  task automatic test_cdc();
    bit [31:0] value;
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    int transfer_apb_cycles;
    int transfer_core_cycles;
    longint started;
    start();
    traffic_keys = {16'h0F01, 16'h0F02, 16'h0F03};
    traffic_pages = 1024;
    traffic_inval_percent = 10;
    set_profile(0, 95, 95, 10, 60, 0, 0);

    // Counters and registers read while traffic runs
    traffic_on = 1;
    fork
      traffic();
    join_none
    for (int i = 0; i < 60; i++) begin
      counter_bounds(ADDR_EVENTS);
      counter_bounds(ADDR_STRIPES);
      counter_bounds(ADDR_NOTICES);
      value = random32();
      apb_write(ADDR_SCRATCH, value);
      apb_expect(ADDR_SCRATCH, value, "SCRATCH under traffic");
      value = random32() & 32'hFFFF;
      set_age_period(value | 32'h8000);
      apb_expect(ADDR_AGE_PERIOD, value | 32'h8000, "AGE_PERIOD under traffic");
    end
    traffic_on = 0;
    set_age_period('h400);
    drain();
    check_counters("cdc traffic");

    // Length of a core register write in both clocks
    started = cycle;
    apb_write(ADDR_AGE_PERIOD, 32'h0400);
    transfer_apb_cycles = apb_cycles_last;
    transfer_core_cycles = int'(cycle - started);
    $display("cdc: a core register write takes %0d APB cycles", transfer_apb_cycles);

    // Core reset starting in each core cycle of the transfer
    for (int offset = 0; offset <= transfer_core_cycles + 2; offset++) begin
      fork
        apb_access(1, ADDR_AGE_PERIOD, 32'h0500 + offset, rdata, slverr, completed);
        begin
          @(posedge apb_clk);
          wait_cycles(offset);
          core_reset();
        end
      join
      if (!completed)
        fail($sformatf("write cut by a core reset at cycle %0d never ended", offset));
      wait_cycles(6);
      apb_read(ADDR_AGE_PERIOD, value);
      if (value != 32'h0400 && !(value == 32'h0500 + offset && !slverr))
        fail($sformatf("core reset at cycle %0d of a write: AGE_PERIOD %08h, error %0d", offset, value, slverr));
      if (value != 32'h0400)
        set_age_period(32'h0400);
    end

    // APB reset starting in each APB cycle of the transfer
    for (int offset = 0; offset <= transfer_apb_cycles + 1; offset++) begin
      fork
        apb_access(1, ADDR_AGE_PERIOD, 32'h0600 + offset, rdata, slverr, completed);
        begin
          repeat (offset + 1) @(posedge apb_clk);
          apb_reset();
        end
      join
      wait_cycles(8);
      if (!completed)
        fail($sformatf("write cut by an APB reset at cycle %0d never ended", offset));
      apb_read(ADDR_AGE_PERIOD, value);
      if (value != 32'h0400 && value != 32'h0600 + offset)
        fail($sformatf("APB reset at cycle %0d of a write: AGE_PERIOD %08h", offset, value));
      if (completed && !slverr && value != 32'h0600 + offset)
        fail($sformatf("APB reset at cycle %0d: the write ended without error but was lost", offset));
      if (value != 32'h0400)
        set_age_period(32'h0400);
    end

    // Both resets starting in each APB cycle of a read
    for (int offset = 0; offset <= transfer_apb_cycles + 1; offset++) begin
      fork
        apb_access(0, ADDR_EVENTS, 0, rdata, slverr, completed);
        begin
          repeat (offset + 1) @(posedge apb_clk);
          fork
            core_reset();
            apb_reset();
          join
        end
      join
      wait_cycles(8);
      if (!completed)
        fail($sformatf("read cut by both resets at cycle %0d never ended", offset));
      apb_expect(ADDR_EVENTS, model.events, "after both resets in a read");
      apb_expect(ADDR_CTRL, 32'h2, "after both resets in a read");
    end

    // Normal operation afterwards
    set_profile(0, 100, 100, 8, 24, 0, 0);
    fill_stripe(16'h0F10, 0);
    drain();
    check_counters("cdc");
  endtask

  // Memory BIST
  task automatic test_bist(bit expect_fail);
    int waited;
    int first;
    bit [31:0] status;
    start();
    set_ctrl(0, 0);

    // BIST starts with the streams stopped, a flush ended and nothing in flight
    for (int i = 0; i < 12; i++)
      void'(send_dirty(16'h0B00 + i, i));
    fill_stripe(16'h0B40, 0);
    drain();
    flush_and_wait();
    drain();
    apb_expect(ADDR_STATUS, 32'h0, "before BIST");

    @(negedge core_clk);
    mbist_en = 1;
    waited = 0;
    while (mbist_done !== 1 && waited < 400000) begin
      @(negedge core_clk);
      waited++;
      if (mbist_fail === 1 && mbist_done !== 1)
        fail("mbist_fail rose before mbist_done");
    end
    $display("bist: done after %0d cycles, fail %0d", waited, mbist_fail);
    if (mbist_done !== 1)
      fail("BIST did not finish");
    if (mbist_fail !== expect_fail)
      fail($sformatf("mbist_fail is %0d, expected %0d", mbist_fail, expect_fail));
    apb_read(ADDR_STATUS, status);
    if (status[9] != 1 || status[10] != expect_fail)
      fail($sformatf("STATUS during BIST reads %08h", status));
    wait_cycles(50);
    if (mbist_done !== 1 || mbist_fail !== expect_fail)
      fail("BIST results did not hold while mbist_en stayed high");

    // Lowering mbist_en clears the results and every bucket
    mbist_en = 0;
    model.clear_buckets();
    wait_cycles(6);
    if (mbist_done !== 0 || mbist_fail !== 0)
      fail("BIST results did not clear");
    apb_read(ADDR_STATUS, status);
    if (status[10:9] != 0)
      fail($sformatf("STATUS after BIST reads %08h", status));
    first = descriptor_log.size();
    flush_and_wait();
    if (descriptor_log.size() != first)
      fail("buckets from before BIST were issued");
    if (!expect_fail) begin
      fill_stripe(16'h0B00, 100);
      void'(send_dirty(16'h0B01, 3));
      drain();
      flush_and_wait();
      drain();
    end
    check_counters("bist");
  endtask

  // Random mix
  task automatic test_random();
    int rounds;
    start();
    traffic_keys = {16'(random32()), 16'(random32())};
    for (int i = 0; i < 6; i++)
      traffic_keys.push_back({4'(i), 5'(i), 7'h23});
    for (int i = 0; i < 8; i++)
      traffic_keys.push_back(16'(random32()));
    traffic_pages = random_range(24, 64);
    traffic_inval_percent = 35;
    traffic_hot_percent = 50;
    requeue_resend = 1;
    set_age_period(random_range(1, 40));
    set_ctrl(1, 0);
    for (rounds = 0; rounds < 16; rounds++) begin
      set_profile(random_range(0, 30), random_range(30, 100), chance(30) ? random_range(3, 20) : random_range(40, 100), 5,
                  random_range(20, 300), random_range(0, 20), random_range(0, 3));
      run_traffic(random_range(500, 1200));
      if (chance(50))
        flush_and_wait();
    end
    requeue_resend = 0;
    set_profile(0, 100, 100, 5, 40, 0, 0);
    drain();
    set_ctrl(0, 0);
    flush_and_wait();
    drain();
    check_counters("random");
  endtask

  // Protocol model counterexamples

  // A repeated completion after 1 to 4 reuses of its entry. The first three
  // find another generation in flight and are dropped. After four the tag is
  // in flight again and is taken, because the generation has two bits.
  task automatic replay_generation_wrap();
    bit [7:0] first_tag;
    int reuses;
    int index;
    int base;
    longint dropped;
    $display("replay: generation wrap");
    set_profile(0, 100, 100, 8, 24, 0, 0);
    index = descriptor_log.size();
    fill_stripe(16'h1A00, 0);
    wait_descriptors(index + 1);
    first_tag = descriptor_log[index].tag;
    drain();
    reuses = 0;
    base = 16;
    for (int stripe_count = 0; stripe_count < 260 && reuses < 4; stripe_count++) begin
      index = descriptor_log.size();
      fill_stripe(16'h1A00, base);
      base = (base + 16) % 1024;
      wait_descriptors(index + 1);
      if (descriptor_log[index].tag[5:0] != first_tag[5:0])
        continue;
      reuses++;

      // The repeat arrives while the reusing stripe is in flight
      dropped = model.cpl_dropped;
      cpl_direct.push_back({23'h0, 1'b0, first_tag});
      drain();
      apb_expect(ADDR_CPL_DROPPED, model.cpl_dropped, "repeated completion");
      if (reuses < 4 && model.cpl_dropped != dropped + 1)
        fail($sformatf("completion %02h repeated after %0d reuses of its entry was taken", first_tag, reuses));
      $display("replay: completion %02h repeated after %0d reuses, CPL_DROPPED rose by %0d", first_tag, reuses,
               model.cpl_dropped - dropped);
    end
    if (reuses < 4)
      fail($sformatf("entry of tag %02h was reused %0d times in 260 stripes", first_tag, reuses));
  endtask

  // A dirty event for a page of a stripe in flight waits at the port while
  // that stripe completes. Its notice says clean, the cache keeps the page
  // dirty, and the page is sent again once the event is taken.
  task automatic replay_waiting_event();
    int first;
    int marker;
    int index;
    int stalled;
    int kept;
    int page;
    bit [63:0] data;
    $display("replay: event waiting at the port");
    set_profile(0, 100, 100, 8, 24, 0, 0);
    cpl_hold = 1;
    first = descriptor_log.size();
    for (int entry = 0; entry < ENTRIES; entry++)
      fill_stripe(16'h1B00 + entry, 200);
    wait_descriptors(first + ENTRIES, 20000);
    fill_stripe(16'h1C00, 0);
    while (dirty_queue.size() > 0 || dirty_valid)
      @(negedge core_clk);

    // Invalidates of absent pages fill the intake until it stops
    stalled = 0;
    for (int i = 0; i < 64; i++)
      send_inval(16'h1D00, i);
    for (int waited = 0; stalled < 40 && waited < 2000; waited++) begin
      @(negedge core_clk);
      stalled = inval_valid && !inval_ready ? stalled + 1 : 0;
    end
    // The dirty stream may take a few more, which re-dirty other pages
    page = 204;
    do begin
      page++;
      data = send_dirty(16'h1B00, page);
      wait_cycles(40);
    end while (page < 215 && !(dirty_valid && dirty_event == data));
    $display("replay: dirty events for pages 205 to %0d offered, the last one waits", page);
    if (!dirty_valid || dirty_event != data || dirty_ready)
      fail("the dirty event is not waiting at the port");

    // Only the stripe of the waiting page completes
    kept = clean_kept_dirty;
    marker = notice_log.size();
    cpl_queue = cpl_queue[0:0];
    cpl_due = cpl_due[0:0];
    cpl_hold = 0;
    wait_notices(marker, 16);
    if (notice_action(marker, 16'h1B00, page) != ACTION_CLEAN)
      fail("page whose dirty event waits at the port: notice is not clean");
    if (clean_kept_dirty != kept + 1)
      fail("the clean notice did not meet the waiting dirty event");
    for (int i = 1; i < ENTRIES; i++)
      queue_completion(descriptor_log[first + i].tag);
    drain();

    // The new frame leaves with the flush
    first = descriptor_log.size();
    flush_and_wait();
    index = find_descriptor(16'h1B00, REASON_FLUSH, first);
    if (index < 0 || descriptor_log[index].count != page - 204
        || record_of(descriptor_log[index], page - 205) != data[31:0])
      fail("the waiting dirty event was not sent again with its frame");
    drain();
  endtask

  // Events to every page of a bucket, one per cycle, across the cycle in
  // which it leaves aged. Notices are held until each event is 8 cycles old,
  // so each must show on its record. The bucket is opened right after a
  // marker leaves aged, which fixes its issue cycle to one learnt first.
  task automatic snapshot_race(bit inval, longint lead, output longint header);
    int index;
    int marker;
    int changed;
    longint target;
    bit [63:0] data[15];
    index = descriptor_log.size();
    void'(send_dirty(16'h1E01, 1));
    wait_descriptors(index + 1, 3000);
    target = descriptor_log[index].cycle + lead;
    for (int page = 0; page < 15; page++)
      data[page] = send_dirty(16'h1E02, page);
    wait_events_taken();
    marker = notice_log.size();
    notice_manual = 1;
    notice_ready = 0;
    if (lead > 0) begin
      while (cycle < target - 18)
        @(negedge core_clk);
      for (int page = 0; page < 15; page++) begin
        if (inval)
          send_inval(16'h1E02, page);
        else
          void'(send_dirty(16'h1E02, page));
      end
    end
    wait_descriptors(index + 2, 3000);
    header = descriptor_log[index + 1].cycle;
    wait_events_taken();
    wait_cycles(8);
    notice_manual = 0;
    wait_notices(marker, descriptor_log[index + 1].count);
    if (lead > 0) begin
      // The window must straddle the snapshot: some events are in the stripe
      changed = 15 - descriptor_log[index + 1].count;
      for (int page = 0; page < descriptor_log[index + 1].count; page++) begin
        if (record_of(descriptor_log[index + 1], page) != data[record_of(descriptor_log[index + 1], page)[31:22]][31:0])
          changed++;
      end
      $display("replay: %0d of 15 %s events before the snapshot, header %0d cycles after the planned one", changed,
               inval ? "invalidate" : "dirty", header - target);
      if (changed == 0 || changed == 15)
        fail("the event window missed the snapshot of the aged bucket");
    end
    flush_and_wait();
    drain();
  endtask

  task automatic replay_snapshot_race();
    longint learnt;
    longint header;
    $display("replay: events with an aged snapshot");
    set_profile(0, 100, 100, 1, 2, 0, 0);
    set_age_period(4);
    set_ctrl(1, 0);
    snapshot_race(0, 0, learnt);
    learnt -= descriptor_log[descriptor_log.size() - 2].cycle;
    snapshot_race(0, learnt, header);
    snapshot_race(1, learnt, header);
    set_ctrl(0, 0);
    set_age_period('h400);
    drain();
  endtask

  // A page dirtied or invalidated from the cycle its completion is offered
  // to 11 cycles later, with notice_ready low until the event is 7 cycles
  // old, so that the event meets the notice at each step of its way out
  task automatic replay_waiting_notice();
    int first;
    int marker;
    longint accepted;
    $display("replay: event while the notice waits");
    set_profile(0, 100, 100, 8, 24, 0, 0);
    for (int round = 0; round < 24; round++) begin
      first = descriptor_log.size();
      void'(send_dirty(16'h1F00, 1));
      void'(send_dirty(16'h1F00, 2));
      wait_events_taken();
      cpl_auto = 0;
      flush_and_wait();
      cpl_auto = 1;
      marker = notice_log.size();
      notice_manual = 1;
      notice_ready = 0;
      @(negedge core_clk);
      cpl_direct.push_back({23'h0, 1'b0, descriptor_log[first].tag});
      wait_cycles(round / 2);
      event_now(round % 2, 16'h1F00, 1, accepted);
      while (cycle < accepted + 6)
        @(negedge core_clk);
      notice_manual = 0;
      wait_notices(marker, 2);
      if (notice_action(marker, 16'h1F00, 1) != (round % 2 == 0 ? ACTION_DIRTY : ACTION_DROPPED))
        fail($sformatf("event %0d cycles after the completion not reflected 7 cycles later: action %0d", round / 2,
                       notice_action(marker, 16'h1F00, 1)));
      if (notice_action(marker, 16'h1F00, 2) != ACTION_CLEAN)
        fail("untouched page of the waiting notice is not clean");
      flush_and_wait();
      drain();
    end
  endtask

  // Every record of every entry is dirtied or invalidated while in flight.
  // Two page patterns give each record's low and high page bits both values.
  task automatic replay_every_entry();
    int first;
    int marker;
    int page;
    $display("replay: every record of every entry");
    set_profile(0, 100, 100, 8, 24, 0, 0);
    for (int pattern = 0; pattern < 2; pattern++) begin
      cpl_hold = 1;
      first = descriptor_log.size();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int record = 0; record < 16; record++)
          void'(send_dirty(16'h2000 + entry, pattern * 993 + 2 * record));
      end
      wait_descriptors(first + ENTRIES, 20000);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int record = 0; record < 16; record++) begin
          page = pattern * 993 + 2 * record;
          if ((record + pattern) % 2 == 0)
            void'(send_dirty(16'h2000 + entry, page));
          else
            send_inval(16'h2000 + entry, page);
        end
      end
      wait_events_taken();
      wait_cycles(20);
      marker = notice_log.size();
      cpl_hold = 0;
      wait_notices(marker, 16 * ENTRIES, 20000);
      for (int i = marker; i < notice_log.size(); i++) begin
        page = notice_log[i][31:22];
        if (notice_log[i][49:48] != ((page / 2 + pattern) % 2 == 0 ? ACTION_DIRTY : ACTION_DROPPED)) begin
          fail($sformatf("tag %02h page %0d: action %0d after every record was touched", notice_log[i][58:51], page,
                         notice_log[i][49:48]));
          break;
        end
      end
      flush_and_wait();
      drain();
    end
  endtask

  task automatic test_replay(string scenario);
    start();
    set_ctrl(0, 0);
    if (scenario == "" || scenario == "generation_wrap")
      replay_generation_wrap();
    if (scenario == "" || scenario == "waiting_event")
      replay_waiting_event();
    if (scenario == "" || scenario == "snapshot_race")
      replay_snapshot_race();
    if (scenario == "" || scenario == "waiting_notice")
      replay_waiting_notice();
    if (scenario == "" || scenario == "every_entry")
      replay_every_entry();
    drain();
    check_counters("replay");
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us))
      limit_us = 600.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

  initial begin
    string scenario;
    model = new();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 100;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
    repeat (4)
      void'(random32());
    $display("flc_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload": test_workload();
      "shift": test_shift();
      "cases": test_cases();
      "registers": test_registers();
      "notice_window": test_notice_window();
      "resets": test_resets();
      "cdc": test_cdc();
      "bist": test_bist(0);
      "bist_fault": test_bist(1);
      "random": test_random();
      "replay": begin
        if (!$value$plusargs("scenario=%s", scenario))
          scenario = "";
        test_replay(scenario);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("flc_tb: %0d events, %0d stripes (full %0d, aged %0d, evicted %0d, flush %0d), %0d notices (clean %0d, dirty %0d, dropped %0d, requeue %0d), %0d dropped completions, %0d repeats",
             model.events, model.stripes, model.reason_count[0], model.reason_count[1], model.reason_count[2],
             model.reason_count[3], model.notices, model.action_count[0], model.action_count[1],
             model.action_count[2], model.action_count[3], model.cpl_dropped, model.repeats);
    $display("flc_tb: %0d notices had more than one allowed action", model.window_choices);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
