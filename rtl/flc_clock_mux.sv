// Test-mode clock select
module flc_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static, so the select never switches with either clock running.
  assign clk_out = test_mode ? test_clk : clk_in;

endmodule
