// Two-port register file wrapper, 64 x 64

module ofe_regfile_64x64 (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [63:0]  read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
