// Two-port register file wrapper, 32 x 46

module ofe_regfile_32x46 (
  input  logic         clk,
  input  logic         write,
  input  logic [4:0]   write_address,
  input  logic [45:0]  write_data,
  input  logic         read,
  input  logic [4:0]   read_address,
  output logic [45:0]  read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
