// Test-mode clock select
module flc_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_sel;

  // Kit cells, so that synthesis cannot fold the select into a larger gate
  // with a consensus term, which would let the deselected clock reach the
  // flops in timing. test_mode is static, so the select never switches with
  // either clock running.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_sel)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (clk_in),
    .B2 (functional_sel),
    .Y  (clk_out)
  );

endmodule
