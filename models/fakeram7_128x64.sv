// Behavioural model of the fakeram7_128x64 macro, for simulation only.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]   addr_in,
  input            we_in,
  input      [63:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [63:0] memory [0:127];

  // Fault injection, from plusargs with decimal fields, in every instance:
  //   +mbist_fault=128x64:<address>:<bit>:<value>    that bit reads <value>
  //   +mbist_bridge=128x64:<address>:<bit>:<value>   that bit and the one above are shorted, and both
  //                                                  read <value> whenever they hold different values
  // A bridge between neighbours shows only while a word holds a pattern, so BIST
  // finds it with its checkerboard background and never with the solid one.
  bit stuck_on;
  int stuck_address;
  int stuck_bit;
  int stuck_value;
  bit bridge_on;
  int bridge_address;
  int bridge_bit;
  int bridge_value;

  // Three decimal fields of at most nine digits each, so an int never overflows
  function automatic bit fields_of(string text, output int address, output int position, output int value);
    int fields[3];
    int field;
    int digits;
    fields = '{0, 0, 0};
    field = 0;
    digits = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ":" && digits > 0 && field < 2) begin
        field++;
        digits = 0;
      end else if (text[i] >= "0" && text[i] <= "9" && digits < 9) begin
        fields[field] = fields[field] * 10 + int'(text[i] - "0");
        digits++;
      end else begin
        return 0;
      end
    end
    address = fields[0];
    position = fields[1];
    value = fields[2];
    return field == 2 && digits > 0;
  endfunction

  function automatic bit fault_of(string kind, int bit_limit, output int address, output int position,
                                  output int value);
    string text;
    address = 0;
    position = 0;
    value = 0;
    if (!$value$plusargs({kind, "=128x64:%s"}, text))
      return 0;
    if (!fields_of(text, address, position, value))
      $fatal(1, "fakeram7_128x64: cannot parse +%s=128x64:%s", kind, text);
    if (address >= 128 || position >= bit_limit || value > 1)
      $fatal(1, "fakeram7_128x64: fault out of range: +%s=128x64:%s", kind, text);
    return 1;
  endfunction

  // Stop on a fault plusarg that names no macro, which every model would otherwise ignore
  function automatic void check_kind(string kind);
    string text;
    if ($value$plusargs({kind, "=%s"}, text)
        && text.substr(0, 7) != "256x128:" && text.substr(0, 6) != "64x256:" && text.substr(0, 6) != "128x64:")
      $fatal(1, "fakeram7_128x64: +%s=%s names no macro", kind, text);
  endfunction

  initial begin
    check_kind("mbist_fault");
    check_kind("mbist_bridge");
    stuck_on = fault_of("mbist_fault", 64, stuck_address, stuck_bit, stuck_value);
    bridge_on = fault_of("mbist_bridge", 63, bridge_address, bridge_bit, bridge_value);
  end

  // Read and write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (stuck_on && addr_in == stuck_address[6:0])
          rd_out[stuck_bit] <= stuck_value[0];
        if (bridge_on && addr_in == bridge_address[6:0]
            && memory[addr_in][bridge_bit] != memory[addr_in][bridge_bit + 1]) begin
          rd_out[bridge_bit] <= bridge_value[0];
          rd_out[bridge_bit + 1] <= bridge_value[0];
        end
      end
    end
  end

endmodule
