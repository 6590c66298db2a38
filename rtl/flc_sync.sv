// Two-flop synchronizer
module flc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // No reset, so the output always follows its input within two edges, also
  // through a reset of either side.
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
