// FFT twiddle multiplier

module ofe_fft_multiplier (
  input  logic               gated_clk,
  input  logic [31:0]        sample_in,
  input  logic signed [16:0] cosine,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] negative_sine,
  output logic [31:0]        sample_out
);

  logic        [31:0] sample;
  logic signed [16:0] cosine_taken;
  logic signed [15:0] sine_taken;
  logic signed [15:0] negative_sine_taken;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  cosine_high;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  negative_sine_low;
  logic signed [7:0]  negative_sine_high;
  logic signed [23:0] partial_ic_low;
  logic signed [23:0] partial_ic_high;
  logic signed [23:0] partial_qs_low;
  logic signed [23:0] partial_qs_high;
  logic signed [23:0] partial_qc_low;
  logic signed [23:0] partial_qc_high;
  logic signed [23:0] partial_is_low;
  logic signed [23:0] partial_is_high;
  logic        [31:0] product_ic;
  logic        [31:0] product_qs;
  logic        [31:0] product_qc;
  logic        [31:0] product_is;
  logic        [16:0] low_i;
  logic        [16:0] low_q;
  logic        [1:0]  carry_i;
  logic        [1:0]  carry_q;
  logic        [16:0] high_ic;
  logic        [16:0] high_qs;
  logic        [16:0] high_qc;
  logic        [16:0] high_is;
  logic        [17:0] sum_i;
  logic        [17:0] sum_q;
  logic        [17:0] total_i;
  logic        [17:0] total_q;

  // Take the sample and the twiddle factor beside the multiplier
  // The twiddle comes from a table elsewhere and the sample from the stage,
  // so both are registered here and the partial products start from local
  // flops. The extra cycle keeps them aligned.
  always_ff @(posedge gated_clk) begin
    sample <= sample_in;
    cosine_taken <= cosine;
    sine_taken <= sine;
    negative_sine_taken <= negative_sine;
  end

  assign in_i = sample[31:16];
  assign in_q = sample[15:0];

  // split each twiddle factor into a signed high and an unsigned low byte
  assign cosine_low = $signed({1'b0, cosine_taken[7:0]});
  assign cosine_high = cosine_taken[16:8];
  assign sine_low = $signed({1'b0, sine_taken[7:0]});
  assign sine_high = sine_taken[15:8];
  assign negative_sine_low = $signed({1'b0, negative_sine_taken[7:0]});
  assign negative_sine_high = negative_sine_taken[15:8];

  // Register the partial products. Every one fits 24 bits, because the
  // cosine is at most 32768 in magnitude and so its high byte at most 128.
  always_ff @(posedge gated_clk) begin
    partial_ic_low <= in_i * cosine_low;
    partial_ic_high <= in_i * cosine_high;
    partial_qs_low <= in_q * sine_low;
    partial_qs_high <= in_q * sine_high;
    partial_qc_low <= in_q * cosine_low;
    partial_qc_high <= in_q * cosine_high;
    partial_is_low <= in_i * negative_sine_low;
    partial_is_high <= in_i * negative_sine_high;
  end

  // sum the halves into the full products
  always_ff @(posedge gated_clk) begin
    product_ic <= {partial_ic_high, 8'd0} + {{8{partial_ic_low[23]}}, partial_ic_low};
    product_qs <= {partial_qs_high, 8'd0} + {{8{partial_qs_low[23]}}, partial_qs_low};
    product_qc <= {partial_qc_high, 8'd0} + {{8{partial_qc_low[23]}}, partial_qc_low};
    product_is <= {partial_is_high, 8'd0} + {{8{partial_is_low[23]}}, partial_is_low};
  end

  // add the low 15 bits with the rounding constant, keep the carries
  assign low_i = {2'b00, product_ic[14:0]} + {2'b00, product_qs[14:0]} + 17'h04000;
  assign low_q = {2'b00, product_qc[14:0]} + {2'b00, product_is[14:0]} + 17'h04000;

  always_ff @(posedge gated_clk) begin
    carry_i <= low_i[16:15];
    carry_q <= low_q[16:15];
    high_ic <= product_ic[31:15];
    high_qs <= product_qs[31:15];
    high_qc <= product_qc[31:15];
    high_is <= product_is[31:15];
  end

  // add the high parts
  assign sum_i = {high_ic[16], high_ic} + {high_qs[16], high_qs} + {16'd0, carry_i};
  assign sum_q = {high_qc[16], high_qc} + {high_is[16], high_is} + {16'd0, carry_q};

  always_ff @(posedge gated_clk) begin
    total_i <= sum_i;
    total_q <= sum_q;
  end

  // saturate
  always_ff @(posedge gated_clk) begin
    if (total_i[17:15] == 3'b000 || total_i[17:15] == 3'b111) begin
      sample_out[31:16] <= total_i[15:0];
    end else if (total_i[17]) begin
      sample_out[31:16] <= 16'h8000;
    end else begin
      sample_out[31:16] <= 16'h7fff;
    end
    if (total_q[17:15] == 3'b000 || total_q[17:15] == 3'b111) begin
      sample_out[15:0] <= total_q[15:0];
    end else if (total_q[17]) begin
      sample_out[15:0] <= 16'h8000;
    end else begin
      sample_out[15:0] <= 16'h7fff;
    end
  end

endmodule
