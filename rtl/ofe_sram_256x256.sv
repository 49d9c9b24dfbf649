// Single-port SRAM wrapper, 256 x 256

module ofe_sram_256x256 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
