// FFT twiddle multiplier

module ofe_fft_multiplier (
  input  logic               gated_clk,
  input  logic [31:0]        sample_in,
  input  logic signed [16:0] cosine,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] negative_sine,
  output logic [31:0]        sample_out
);

  logic signed [16:0] cosine_ic;
  logic signed [16:0] cosine_qc;
  logic signed [15:0] sine_qs;
  logic signed [15:0] negative_sine_is;
  logic signed [21:0] slice_ic_0;
  logic signed [21:0] slice_ic_1;
  logic signed [19:0] slice_ic_2;
  logic signed [21:0] slice_qs_0;
  logic signed [21:0] slice_qs_1;
  logic signed [19:0] slice_qs_2;
  logic signed [21:0] slice_qc_0;
  logic signed [21:0] slice_qc_1;
  logic signed [19:0] slice_qc_2;
  logic signed [21:0] slice_is_0;
  logic signed [21:0] slice_is_1;
  logic signed [19:0] slice_is_2;
  logic        [16:0] low_ic;
  logic        [16:0] low_qs;
  logic        [16:0] low_qc;
  logic        [16:0] low_is;
  logic signed [16:0] high_ic;
  logic signed [16:0] high_qs;
  logic signed [16:0] high_qc;
  logic signed [16:0] high_is;
  logic        [17:0] low_i;
  logic        [17:0] low_q;
  logic        [2:0]  carry_i;
  logic        [2:0]  carry_q;
  logic signed [16:0] high_ic_taken;
  logic signed [16:0] high_qs_taken;
  logic signed [16:0] high_qc_taken;
  logic signed [16:0] high_is_taken;
  logic        [17:0] sum_i;
  logic        [17:0] sum_q;
  logic        [17:0] total_i;
  logic        [17:0] total_q;

  // Take the sample and the twiddle factor beside the multiplier
  // Every slice product gets its own copy of the sample, so a sample flop
  // drives about eight loads, and every product its own copy of the twiddle.
  // The keep attribute stops synthesis from merging the copies.
  for (genvar slice = 0; slice < 3; slice++) begin : g_slice
    logic signed [15:0] in_ic;
    logic signed [15:0] in_qs;
    logic signed [15:0] in_qc;
    logic signed [15:0] in_is;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      in_ic <= sample_in[31:16];
      in_qs <= sample_in[15:0];
      in_qc <= sample_in[15:0];
      in_is <= sample_in[31:16];
    end
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    cosine_ic <= cosine;
    cosine_qc <= cosine;
    sine_qs <= sine;
    negative_sine_is <= negative_sine;
  end

  // Multiply the sample by one twiddle slice
  // The rows are summed by full adders ahead of a single carry-propagate
  // adder. In a signed slice the row of the sign bit weighs negative, so it
  // holds the inverted sample and a one is added in a row of its own. A
  // sign bit of 6 marks an unsigned slice.
  function automatic logic [21:0] slice_product(input logic signed [15:0] sample,
                                                input logic [5:0] slice,
                                                input int sign_bit);
    logic [21:0] row [7];
    logic [21:0] sum [5];
    logic [21:0] carry [5];

    for (int k = 0; k < 6; k++) begin
      if (k > sign_bit || !slice[k]) begin
        row[k] = 22'd0;
      end else if (k == sign_bit) begin
        row[k] = ~22'(sample) << k;
      end else begin
        row[k] = 22'(sample) << k;
      end
    end
    row[6] = (sign_bit < 6 && slice[sign_bit % 6]) ? 22'(1) << sign_bit : 22'd0;

    sum[0] = row[0] ^ row[1] ^ row[2];
    carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    sum[1] = row[3] ^ row[4] ^ row[5];
    carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = carry[1] ^ row[6] ^ sum[2];
    carry[3] = ((carry[1] & row[6]) | (carry[1] & sum[2]) | (row[6] & sum[2])) << 1;
    sum[4] = sum[3] ^ carry[3] ^ carry[2];
    carry[4] = ((sum[3] & carry[3]) | (sum[3] & carry[2]) | (carry[3] & carry[2])) << 1;
    return sum[4] + carry[4];
  endfunction

  // Register the slice products
  // Each twiddle is cut into two unsigned 6-bit slices and a signed top
  // slice. The top slice of the cosine is at most 8 in magnitude, because
  // the cosine is at most 32768, so its products fit 20 bits.
  always_ff @(posedge gated_clk) begin
    slice_ic_0 <= slice_product(g_slice[0].in_ic, cosine_ic[5:0], 6);
    slice_ic_1 <= slice_product(g_slice[1].in_ic, cosine_ic[11:6], 6);
    slice_ic_2 <= 20'(slice_product(g_slice[2].in_ic, 6'(cosine_ic[16:12]), 4));
    slice_qs_0 <= slice_product(g_slice[0].in_qs, sine_qs[5:0], 6);
    slice_qs_1 <= slice_product(g_slice[1].in_qs, sine_qs[11:6], 6);
    slice_qs_2 <= 20'(slice_product(g_slice[2].in_qs, 6'(sine_qs[15:12]), 3));
    slice_qc_0 <= slice_product(g_slice[0].in_qc, cosine_qc[5:0], 6);
    slice_qc_1 <= slice_product(g_slice[1].in_qc, cosine_qc[11:6], 6);
    slice_qc_2 <= 20'(slice_product(g_slice[2].in_qc, 6'(cosine_qc[16:12]), 4));
    slice_is_0 <= slice_product(g_slice[0].in_is, negative_sine_is[5:0], 6);
    slice_is_1 <= slice_product(g_slice[1].in_is, negative_sine_is[11:6], 6);
    slice_is_2 <= 20'(slice_product(g_slice[2].in_is, 6'(negative_sine_is[15:12]), 3));
  end

  // add the slices below and above bit 15 apart
  always_ff @(posedge gated_clk) begin
    low_ic <= {2'b00, slice_ic_0[14:0]} + {2'b00, slice_ic_1[8:0], 6'd0} + {2'b00, slice_ic_2[2:0], 12'd0};
    low_qs <= {2'b00, slice_qs_0[14:0]} + {2'b00, slice_qs_1[8:0], 6'd0} + {2'b00, slice_qs_2[2:0], 12'd0};
    low_qc <= {2'b00, slice_qc_0[14:0]} + {2'b00, slice_qc_1[8:0], 6'd0} + {2'b00, slice_qc_2[2:0], 12'd0};
    low_is <= {2'b00, slice_is_0[14:0]} + {2'b00, slice_is_1[8:0], 6'd0} + {2'b00, slice_is_2[2:0], 12'd0};
    high_ic <= 17'($signed(slice_ic_0[21:15])) + 17'($signed(slice_ic_1[21:9])) + 17'($signed(slice_ic_2[19:3]));
    high_qs <= 17'($signed(slice_qs_0[21:15])) + 17'($signed(slice_qs_1[21:9])) + 17'($signed(slice_qs_2[19:3]));
    high_qc <= 17'($signed(slice_qc_0[21:15])) + 17'($signed(slice_qc_1[21:9])) + 17'($signed(slice_qc_2[19:3]));
    high_is <= 17'($signed(slice_is_0[21:15])) + 17'($signed(slice_is_1[21:9])) + 17'($signed(slice_is_2[19:3]));
  end

  // add the low parts with the rounding constant, keep the carries
  assign low_i = {1'b0, low_ic} + {1'b0, low_qs} + 18'h04000;
  assign low_q = {1'b0, low_qc} + {1'b0, low_is} + 18'h04000;

  always_ff @(posedge gated_clk) begin
    carry_i <= low_i[17:15];
    carry_q <= low_q[17:15];
    high_ic_taken <= high_ic;
    high_qs_taken <= high_qs;
    high_qc_taken <= high_qc;
    high_is_taken <= high_is;
  end

  // add the high parts
  assign sum_i = 18'(high_ic_taken) + 18'(high_qs_taken) + {15'd0, carry_i};
  assign sum_q = 18'(high_qc_taken) + 18'(high_is_taken) + {15'd0, carry_q};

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
