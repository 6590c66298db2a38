// Reset synchronizer: asynchronous active-low in, synchronous active-high out
module flc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // Both edges of the pin are synchronized, because no flop behind it has an
  // asynchronous reset. There is no test-mode bypass: the two stages are scan
  // flops, so in capture the chain sets the reset of the domain directly and
  // the pin needs no path of its own to every flop.
  flc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
