// Simulation model of fakeregfile_64x64

// The kit's model has other ports and ORs each write into the old word. Here
// a read registers the addressed word on rdata_out, a read of the address
// written in the same cycle returns the old word, and rdata_out holds when
// no read is made. A set bit of wmask_in writes that bit.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0] raddr_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [5:0] waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
