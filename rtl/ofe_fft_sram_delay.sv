// FFT feedback delay in macros

module ofe_fft_sram_delay #(
  parameter int SPAN = 256
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        gated_clk,
  input  logic        run,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out
);

  // A word written on an odd cycle is read back 2 x WORDS - 1 cycles later.
  // The holding register, the macro read, the capture and the output
  // register add 4, and the stage's own register 1, so the loop is SPAN.
  localparam int WORDS = SPAN / 2 - 2;
  localparam int MACRO_WORDS = SPAN >= 512 ? 256 : 128;
  localparam int MACROS = SPAN / 2 / MACRO_WORDS;
  localparam int ADDRESS_BITS = $clog2(MACRO_WORDS);
  localparam int WORD_BITS = $clog2(WORDS);

  logic                 phase;
  logic [WORD_BITS-1:0] word;
  logic [31:0]          held;
  logic [63:0]          read_data [MACROS];
  logic [63:0]          captured [MACROS];
  logic [63:0]          chosen;

  // read on even cycles, write the same word on odd cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
      word <= '0;
    end else if (run) begin
      phase <= !phase;
      if (phase) begin
        if (word == WORD_BITS'(WORDS - 1)) begin
          word <= '0;
        end else begin
          word <= word + 1'b1;
        end
      end
    end
  end

  // pair the even sample with the odd one
  always_ff @(posedge gated_clk) begin
    held <= sample_in;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic selected;

    if (MACROS > 1) begin : g_select
      assign selected = word[WORD_BITS-1:ADDRESS_BITS] == (WORD_BITS - ADDRESS_BITS)'(m);
    end else begin : g_single
      assign selected = 1'b1;
    end

    if (MACRO_WORDS == 256) begin : g_256
      ofe_sram_256x64 u_sram (
        .clk        (core_clk),
        .enable     (run && selected),
        .write      (phase),
        .address    (word[ADDRESS_BITS-1:0]),
        .write_data ({sample_in, held}),
        .read_data  (read_data[m])
      );
    end else begin : g_128
      ofe_sram_128x64 u_sram (
        .clk        (core_clk),
        .enable     (run && selected),
        .write      (phase),
        .address    (word[ADDRESS_BITS-1:0]),
        .write_data ({sample_in, held}),
        .read_data  (read_data[m])
      );
    end

    // Capture on every cycle: the macro holds its output between reads.
    always_ff @(posedge gated_clk) begin
      captured[m] <= read_data[m];
    end
  end

  // follow the macro that was read two cycles ago
  if (MACROS > 1) begin : g_follow
    logic [WORD_BITS-ADDRESS_BITS-1:0] macro_read;
    logic [WORD_BITS-ADDRESS_BITS-1:0] macro_captured;

    always_ff @(posedge gated_clk) begin
      macro_read <= word[WORD_BITS-1:ADDRESS_BITS];
      macro_captured <= macro_read;
    end

    assign chosen = captured[macro_captured];
  end else begin : g_one
    assign chosen = captured[0];
  end

  // unpack the even sample first
  always_ff @(posedge gated_clk) begin
    if (phase) begin
      sample_out <= chosen[63:32];
    end else begin
      sample_out <= chosen[31:0];
    end
  end

endmodule
