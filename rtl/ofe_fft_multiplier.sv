// FFT twiddle multiplier

module ofe_fft_multiplier (
  input  logic               gated_clk,
  input  logic [31:0]        sample_in,
  input  logic signed [16:0] cosine,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] negative_sine,
  output logic [31:0]        sample_out
);

  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_qc;
  logic signed [31:0] product_is;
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

  assign in_i = sample_in[31:16];
  assign in_q = sample_in[15:0];

  // register the partial products
  always_ff @(posedge gated_clk) begin
    product_ic <= in_i * cosine;
    product_qs <= in_q * sine;
    product_qc <= in_q * cosine;
    product_is <= in_i * negative_sine;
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

  // add the high parts and saturate
  assign sum_i = {high_ic[16], high_ic} + {high_qs[16], high_qs} + {16'd0, carry_i};
  assign sum_q = {high_qc[16], high_qc} + {high_is[16], high_is} + {16'd0, carry_q};

  always_ff @(posedge gated_clk) begin
    if (sum_i[17:15] == 3'b000 || sum_i[17:15] == 3'b111) begin
      sample_out[31:16] <= sum_i[15:0];
    end else if (sum_i[17]) begin
      sample_out[31:16] <= 16'h8000;
    end else begin
      sample_out[31:16] <= 16'h7fff;
    end
    if (sum_q[17:15] == 3'b000 || sum_q[17:15] == 3'b111) begin
      sample_out[15:0] <= sum_q[15:0];
    end else if (sum_q[17]) begin
      sample_out[15:0] <= 16'h8000;
    end else begin
      sample_out[15:0] <= 16'h7fff;
    end
  end

endmodule
