// Integrated clock gate, the kit's latch-based ICG cell
module flc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // We instantiate the cell rather than a latch and an AND, so that synthesis
  // cannot split it into loose gates and the clock tree sees one gating cell
  // with its enable timed against the falling edge.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
