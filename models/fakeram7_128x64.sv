// Behavioural model of the fakeram7_128x64 macro, for simulation only.
// A stuck-at fault is set from the command line as
//   +mbist_fault=128x64:<address>:<bit>:<value>
// with decimal fields. It holds that bit of that word at <value> (0 or 1) in
// every instance of this macro, so reads of the word return it whatever was written.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]   addr_in,
  input            we_in,
  input      [63:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [63:0] memory [0:127];

  // Fault injection
  bit         fault_on;
  int         fault_address;
  int         fault_bit;
  int         fault_value;
  string      fault_text;

  initial begin
    fault_on = 1'b0;
    if ($value$plusargs("mbist_fault=128x64:%s", fault_text)) begin
      if ($sscanf(fault_text, "%d:%d:%d", fault_address, fault_bit, fault_value) != 3)
        $fatal(1, "fakeram7_128x64: cannot parse +mbist_fault=128x64:%s", fault_text);
      else if (fault_address < 0 || fault_bit < 0 || fault_address >= 128 || fault_bit >= 64 || fault_value > 1)
        $fatal(1, "fakeram7_128x64: fault out of range: %s", fault_text);
      else
        fault_on = 1'b1;
    end
  end

  // Read and write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (fault_on && addr_in == fault_address[6:0])
          rd_out[fault_bit] <= fault_value[0];
      end
    end
  end

endmodule
