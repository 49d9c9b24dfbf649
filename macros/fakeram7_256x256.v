// Simulation model of fakeram7_256x256

// A read registers the addressed word on rd_out. A write cycle and an idle
// cycle leave rd_out unchanged, unlike the kit's model, which ORs each write
// into the old word.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
