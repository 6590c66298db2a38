// SRAM accesses and port transfers of the flush coalescer over a time window of a bench run
`timescale 1ns / 1ps

module flc_access_count;

  // The bench sits below under its own name, so the paths read flc_tb.dut as
  // they would from a second root, and the simulator needs one top only.
  flc_tb flc_tb ();

  localparam int MACROS = 11;
  localparam int MAX_SLICES = 64;

  // Quantities counted per slice
  localparam int DIRTY = 0;
  localparam int INVAL = 1;
  localparam int STRIPES = 2;
  localparam int COMPLETIONS = 3;
  localparam int NOTICES = 4;
  localparam int DESC_VALID = 5;
  localparam int DESC_READY = 6;
  localparam int NOTICE_VALID = 7;
  localparam int NOTICE_READY = 8;
  localparam int CPL_VALID = 9;
  localparam int CPL_READY = 10;
  localparam int FIRST_MACRO = 11;
  localparam int QUANTITIES = FIRST_MACRO + MACROS;

  string names[MACROS] = '{"A0", "A1", "A2", "A3", "B0", "B1", "B2", "B3", "IF0", "IF1", "DIR"};
  string paths[MACROS] = '{
    "flc_tb.dut.u_bucket_store.g_group[0].g_column[0].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[0].g_column[1].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[0].g_column[2].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[0].g_column[3].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[1].g_column[0].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[1].g_column[1].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[1].g_column[2].u_sram.u_sram",
    "flc_tb.dut.u_bucket_store.g_group[1].g_column[3].u_sram.u_sram",
    "flc_tb.dut.u_inflight.u_records_low.u_sram",
    "flc_tb.dut.u_inflight.u_records_high.u_sram",
    "flc_tb.dut.u_directory.u_sram.u_sram"
  };

  // Macro pins
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_column
      assign enable[4 * g + k] = flc_tb.dut.u_bucket_store.g_group[g].g_column[k].u_sram.u_sram.ce_in;
      assign write[4 * g + k] = flc_tb.dut.u_bucket_store.g_group[g].g_column[k].u_sram.u_sram.we_in;
    end
  end

  assign enable[8] = flc_tb.dut.u_inflight.u_records_low.u_sram.ce_in;
  assign write[8] = flc_tb.dut.u_inflight.u_records_low.u_sram.we_in;
  assign enable[9] = flc_tb.dut.u_inflight.u_records_high.u_sram.ce_in;
  assign write[9] = flc_tb.dut.u_inflight.u_records_high.u_sram.we_in;
  assign enable[10] = flc_tb.dut.u_directory.u_sram.u_sram.ce_in;
  assign write[10] = flc_tb.dut.u_directory.u_sram.u_sram.we_in;

  // Window and slices from plusargs
  real from_ns;
  real to_ns;
  int slices;
  bit counting = 0;
  bit reported = 0;

  initial begin
    if (!$value$plusargs("access_slices=%d", slices))
      slices = 8;
    if (!$value$plusargs("access_from_ns=%f", from_ns) || !$value$plusargs("access_to_ns=%f", to_ns)) begin
      $display("ACCESS no window");
    end else if (to_ns <= from_ns || slices < 1 || slices > MAX_SLICES) begin
      $display("ACCESS bad window %0.1f to %0.1f ns in %0d slices", from_ns, to_ns, slices);
    end else begin
      counting = 1;
    end
  end

  longint reads[MACROS];
  longint writes[MACROS];
  longint unknown[MACROS];
  longint cycles[MAX_SLICES];
  longint counts[MAX_SLICES][QUANTITIES];

  // Transfers and accesses are sampled before the edge acts on them
  always @(posedge flc_tb.core_clk) begin
    if (counting && !reported && $realtime >= from_ns && $realtime < to_ns) begin
      int slice;
      slice = int'($floor(($realtime - from_ns) / (to_ns - from_ns) * slices));
      cycles[slice]++;
      counts[slice][DIRTY] += longint'(flc_tb.dut.dirty_valid && flc_tb.dut.dirty_ready);
      counts[slice][INVAL] += longint'(flc_tb.dut.inval_valid && flc_tb.dut.inval_ready);
      counts[slice][STRIPES] += longint'(flc_tb.dut.desc_valid && flc_tb.dut.desc_ready && flc_tb.dut.desc_last);
      counts[slice][COMPLETIONS] += longint'(flc_tb.dut.cpl_valid && flc_tb.dut.cpl_ready);
      counts[slice][NOTICES] += longint'(flc_tb.dut.notice_valid && flc_tb.dut.notice_ready);
      counts[slice][DESC_VALID] += longint'(flc_tb.dut.desc_valid);
      counts[slice][DESC_READY] += longint'(flc_tb.dut.desc_ready);
      counts[slice][NOTICE_VALID] += longint'(flc_tb.dut.notice_valid);
      counts[slice][NOTICE_READY] += longint'(flc_tb.dut.notice_ready);
      counts[slice][CPL_VALID] += longint'(flc_tb.dut.cpl_valid);
      counts[slice][CPL_READY] += longint'(flc_tb.dut.cpl_ready);
      for (int m = 0; m < MACROS; m++) begin
        if ($isunknown(enable[m]) || (enable[m] && $isunknown(write[m]))) begin
          unknown[m]++;
        end else if (enable[m]) begin
          counts[slice][FIRST_MACRO + m]++;
          if (write[m])
            writes[m]++;
          else
            reads[m]++;
        end
      end
    end else if (counting && !reported && $realtime >= to_ns) begin
      report();
      reported = 1;
    end
  end

  function automatic void report();
    longint total_cycles;
    longint totals[QUANTITIES];
    string line;
    total_cycles = 0;
    foreach (totals[q])
      totals[q] = 0;
    for (int s = 0; s < slices; s++) begin
      total_cycles += cycles[s];
      for (int q = 0; q < QUANTITIES; q++)
        totals[q] += counts[s][q];
    end

    $display("ACCESS window %0.1f %0.1f ns cycles %0d slices %0d", from_ns, to_ns, total_cycles, slices);
    for (int m = 0; m < MACROS; m++)
      $display("ACCESS sram %s %s reads %0d writes %0d unknown %0d", names[m], paths[m], reads[m], writes[m],
               unknown[m]);
    $display("ACCESS ports dirty %0d inval %0d stripes %0d completions %0d notices %0d", totals[DIRTY],
             totals[INVAL], totals[STRIPES], totals[COMPLETIONS], totals[NOTICES]);
    $display("ACCESS levels desc_valid %0d desc_ready %0d notice_valid %0d notice_ready %0d cpl_valid %0d cpl_ready %0d",
             totals[DESC_VALID], totals[DESC_READY], totals[NOTICE_VALID], totals[NOTICE_READY], totals[CPL_VALID],
             totals[CPL_READY]);
    for (int s = 0; s < slices; s++) begin
      line = $sformatf("ACCESS slice %0d cycles %0d dirty %0d inval %0d stripes %0d completions %0d notices %0d", s,
                       cycles[s], counts[s][DIRTY], counts[s][INVAL], counts[s][STRIPES], counts[s][COMPLETIONS],
                       counts[s][NOTICES]);
      for (int m = 0; m < MACROS; m++)
        line = {line, $sformatf(" %s %0d", names[m], counts[s][FIRST_MACRO + m])};
      $display("%s", line);
    end
    $display("ACCESS end");
  endfunction

endmodule
