// FFT feedback delay in flip-flops

module ofe_fft_flop_delay #(
  parameter int LENGTH = 1
) (
  input  logic        core_clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out
);

  // Gate the line in segments of at most 16 words, so that no clock gate
  // drives more than 512 flops and each segment's tree stays shallow.
  localparam int SEGMENT_WORDS = 16;
  localparam int SEGMENTS = (LENGTH + SEGMENT_WORDS - 1) / SEGMENT_WORDS;

  logic [SEGMENTS-1:0] segment_clk;
  logic [31:0]         segment_in [SEGMENTS];
  logic [31:0]         segment_out [SEGMENTS];

  assign segment_in[0] = sample_in;

  for (genvar g = 0; g < SEGMENTS; g++) begin : g_segment
    localparam int WORDS = g == SEGMENTS - 1 ? LENGTH - g * SEGMENT_WORDS : SEGMENT_WORDS;

    logic [31:0] word_in [WORDS];
    logic [31:0] word_out [WORDS];

    if (g > 0) begin : g_chain
      assign segment_in[g] = segment_out[g-1];
    end

    ofe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[g])
    );

    // Hold each word in a register of its own. As one array the line became
    // a memory in synthesis, whose widened words took other words' names.
    for (genvar k = 0; k < WORDS; k++) begin : g_word
      logic [31:0] stored;

      always_ff @(posedge segment_clk[g]) begin
        stored <= word_in[k];
      end

      assign word_out[k] = stored;
    end

    // shift one place per cycle
    assign word_in[0] = segment_in[g];
    for (genvar k = 1; k < WORDS; k++) begin : g_link
      assign word_in[k] = word_out[k-1];
    end

    assign segment_out[g] = word_out[WORDS-1];
  end

  assign sample_out = segment_out[SEGMENTS-1];

endmodule
