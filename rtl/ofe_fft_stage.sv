// FFT butterfly stage

module ofe_fft_stage #(
  parameter int SPAN = 1,
  parameter bit ROTATE = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        run,
  input  logic        start,
  input  logic [1:0]  start_size,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam int POSITION_BITS = SPAN_BIT + 1;

  logic                     gated_clk;
  logic [POSITION_BITS-1:0] position;
  logic                     active;
  logic                     second_half;
  logic                     rotate_half;
  logic [31:0]              delayed;
  logic [31:0]              written;

  ofe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count the input position on every cycle, valid or not. A symbol ends on
  // a multiple of 2 x SPAN, so after it the stage stays in its first half
  // long enough to pass the last differences out.
  always_ff @(posedge core_clk) begin
    if (!stall) begin
      if (start) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // Only stages with a span of 1,024 or more are skipped by small symbols.
  if (2 * SPAN > 1024) begin : g_size
    always_ff @(posedge core_clk) begin
      if (!stall && start) begin
        active <= (13'd1024 << start_size) >= 13'(2 * SPAN);
      end
    end
  end else begin : g_all_sizes
    assign active = 1'b1;
  end

  assign second_half = active && position[SPAN_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate_half = position[SPAN_BIT-1];
  end else begin : g_no_rotate
    assign rotate_half = 1'b0;
  end

  // butterfly
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic        [16:0] sum_i;
  logic        [16:0] sum_q;
  logic        [17:0] difference_i;
  logic        [17:0] difference_q;
  logic        [15:0] lower_i;
  logic        [15:0] lower_q;

  assign in_i = sample_in[31:16];
  assign in_q = sample_in[15:0];
  assign old_i = delayed[31:16];
  assign old_q = delayed[15:0];

  assign sum_i = {old_i[15], old_i} + {in_i[15], in_i} + 17'd1;
  assign sum_q = {old_q[15], old_q} + {in_q[15], in_q} + 17'd1;

  // On the -j quarter the real part takes the Q difference and the
  // imaginary part the negated I difference, whose rounding needs no +1.
  always_comb begin
    if (rotate_half) begin
      difference_i = {{2{old_q[15]}}, old_q} - {{2{in_q[15]}}, in_q} + 18'd1;
      difference_q = {{2{in_i[15]}}, in_i} - {{2{old_i[15]}}, old_i};
    end else begin
      difference_i = {{2{old_i[15]}}, old_i} - {{2{in_i[15]}}, in_i} + 18'd1;
      difference_q = {{2{old_q[15]}}, old_q} - {{2{in_q[15]}}, in_q} + 18'd1;
    end
  end

  // The difference 32767 - (-32768) rounds to 32768, so limit the halved
  // differences to +-32767.
  always_comb begin
    lower_i = difference_i[16:1];
    lower_q = difference_q[16:1];
    if (difference_i[17:16] == 2'b01) begin
      lower_i = 16'h7fff;
    end
    if (difference_q[17:16] == 2'b01) begin
      lower_q = 16'h7fff;
    end
    if (difference_q[17:1] == 17'h18000) begin
      lower_q = 16'h8001;
    end
  end

  // register the output and the delay line input
  always_ff @(posedge gated_clk) begin
    if (second_half) begin
      sample_out <= {sum_i[16:1], sum_q[16:1]};
      written <= {lower_i, lower_q};
    end else begin
      sample_out <= delayed;
      written <= sample_in;
    end
  end

  // close the feedback loop, SPAN cycles including the written register
  if (SPAN >= 256) begin : g_macro
    ofe_fft_sram_delay #(
      .SPAN (SPAN)
    ) u_delay (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .gated_clk   (gated_clk),
      .run         (run),
      .sample_in   (written),
      .sample_out  (delayed)
    );
  end else if (SPAN >= 2) begin : g_flops
    ofe_fft_flop_delay #(
      .LENGTH (SPAN - 1)
    ) u_delay (
      .core_clk   (core_clk),
      .run        (run),
      .scan_en    (scan_en),
      .sample_in  (written),
      .sample_out (delayed)
    );
  end else begin : g_direct
    assign delayed = written;
  end

endmodule
