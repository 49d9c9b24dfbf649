// Clock multiplexer wrapper

module ofe_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk
);

  logic select_n;

  // build from kit cells, since the kit has no two-input multiplexer
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select),
    .Y  (clk)
  );

endmodule
