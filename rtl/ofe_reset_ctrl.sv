// Core reset pipeline

module ofe_reset_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n_pin,
  output logic       core_rst_n_top,
  output logic [7:0] core_rst_n_part
);

  logic core_rst_n_sync;
  logic core_rst_n_middle;

  ofe_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n_pin),
    .rst_n_sync  (core_rst_n_sync)
  );

  // Split the route from the reset pin to the south band
  // With the two synchronizer flops the pipeline is four flops deep for every
  // destination, so cfg_ready rises 5 or 6 cycles after the pin.
  always_ff @(posedge core_clk) begin
    core_rst_n_middle <= core_rst_n_sync;
  end

  // Drive every destination from its own flop
  // The keep attribute stops synthesis from merging the copies, since each is
  // meant to be placed beside its own partition.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_n_top <= core_rst_n_middle;
  end

  for (genvar part = 0; part < 8; part++) begin : g_part
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_rst_n_part[part] <= core_rst_n_middle;
    end
  end

endmodule
