// FFT feedback delay in flip-flops

module ofe_fft_flop_delay #(
  parameter int LENGTH = 1
) (
  input  logic        gated_clk,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out
);

  logic [31:0] taps [LENGTH];

  // shift one place per cycle
  always_ff @(posedge gated_clk) begin
    taps[0] <= sample_in;
    for (int k = 1; k < LENGTH; k++) begin
      taps[k] <= taps[k-1];
    end
  end

  assign sample_out = taps[LENGTH-1];

endmodule
