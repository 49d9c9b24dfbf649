// Simulation model of fakeram7_128x64

// A read registers the addressed word on rd_out. A write cycle and an idle
// cycle leave rd_out unchanged, unlike the kit's model, which ORs each write
// into the old word.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
