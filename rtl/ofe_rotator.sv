// Phase ramp and CORDIC rotator

module ofe_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_abort,
  input  logic [31:0] sample_iq,
  input  logic        sample_carrier,
  input  logic [11:0] sample_index,
  input  logic [1:0]  sample_size,
  input  logic [15:0] sample_phase,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [10:0] sample_symbol,
  input  logic        sample_marked,
  output logic        ring_valid,
  output logic [31:0] ring_iq,
  output logic        ring_carrier,
  output logic        ring_first,
  output logic        ring_last,
  output logic [10:0] ring_symbol,
  output logic        ring_marked,
  output logic        ring_abort
);

  localparam int ITERATIONS = 16;
  localparam int STAGES = ITERATIONS + 4;
  localparam int GAIN_HIGH = ITERATIONS + 1;
  localparam int GAIN_SUM = ITERATIONS + 2;
  localparam int OUTPUT = ITERATIONS + 3;

  // Look up atan(2^-i) in units of 2^-18 of a turn
  function automatic logic [17:0] arctangent(input int iteration);
    case (iteration)
      0: return 18'd32768;
      1: return 18'd19344;
      2: return 18'd10221;
      3: return 18'd5188;
      4: return 18'd2604;
      5: return 18'd1303;
      6: return 18'd652;
      7: return 18'd326;
      8: return 18'd163;
      9: return 18'd81;
      10: return 18'd41;
      11: return 18'd20;
      12: return 18'd10;
      13: return 18'd5;
      14: return 18'd3;
      default: return 18'd1;
    endcase
  endfunction

  // Find bit 0 of the angle after an iteration
  function automatic logic angle_low(input int iteration);
    logic [17:0] step;
    logic        low;
    low = 1'b0;
    for (int j = 0; j <= iteration; j++) begin
      step = arctangent(j);
      low = low ^ step[0];
    end
    return low;
  endfunction

  logic [STAGES-1:0]  valid;
  logic [STAGES-1:0]  abort;
  logic [STAGES-1:0]  stage_enable;
  logic [STAGES-1:0]  stage_clk;
  logic [14:0]        side [ITERATIONS+1];

  logic [14:0]        ramp;
  logic [15:0]        angle;
  logic               fold;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [18:0] fold_i;
  logic signed [18:0] fold_q;

  logic signed [20:0] x_fold;
  logic signed [20:0] y_fold;
  logic signed [17:0] z_fold;
  logic [14:0]        side_fold;
  logic signed [20:0] x [ITERATIONS+1];
  logic signed [20:0] y [ITERATIONS+1];
  logic signed [17:0] z [ITERATIONS];

  logic signed [26:0] x_high;
  logic signed [26:0] y_high;
  logic signed [27:0] x_low;
  logic signed [27:0] y_low;
  logic [14:0]        side_high;
  logic [14:0]        side_sum;
  logic signed [18:0] x_sum;
  logic signed [18:0] y_sum;
  logic signed [18:0] x_scaled;
  logic signed [18:0] y_scaled;
  logic [15:0]        i_out;
  logic [15:0]        q_out;

  // Move valid and abort along the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      abort <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], sample_valid};
      abort <= {abort[STAGES-2:0], sample_abort};
    end
  end

  assign ring_valid = valid[STAGES-1];
  assign ring_abort = abort[STAGES-1];

  // Clock each stage only when a sample enters it
  assign stage_enable = {valid[STAGES-2:0], sample_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Form the angle and fold it into the right half plane
  assign ramp = sample_size == 2'd0 ? {sample_index[9:0], 5'd0}
              : sample_size == 2'd1 ? {sample_index[10:0], 4'd0}
              : {sample_index, 3'd0};
  assign angle = sample_phase - {1'b0, ramp};
  assign fold = angle[15] ^ angle[14];
  assign sample_i = sample_iq[31:16];
  assign sample_q = sample_iq[15:0];
  assign fold_i = fold ? -19'(sample_i) : 19'(sample_i);
  assign fold_q = fold ? -19'(sample_q) : 19'(sample_q);

  always_ff @(posedge stage_clk[0]) begin
    x_fold <= {fold_i, 2'b00};
    y_fold <= {fold_q, 2'b00};
    z_fold <= {angle[15] ^ fold, angle[14:0], 2'b00};
    side_fold <= {sample_carrier, sample_first, sample_last, sample_symbol, sample_marked};
  end

  assign x[0] = x_fold;
  assign y[0] = y_fold;
  assign z[0] = z_fold;
  assign side[0] = side_fold;

  // Rotate one iteration per stage
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [20:0] x_shift;
    logic signed [20:0] y_shift;
    logic signed [20:0] x_next;
    logic signed [20:0] y_next;
    logic [14:0]        side_next;

    assign x_shift = x[i] >>> i;
    assign y_shift = y[i] >>> i;

    always_ff @(posedge stage_clk[i+1]) begin
      if (!z[i][17]) begin
        x_next <= x[i] - y_shift;
        y_next <= y[i] + x_shift;
      end else begin
        x_next <= x[i] + y_shift;
        y_next <= y[i] - x_shift;
      end
      side_next <= side[i];
    end

    assign x[i+1] = x_next;
    assign y[i+1] = y_next;
    assign side[i+1] = side_next;

    // The last iteration needs only the sign of its angle. Bit 0 of the
    // angle is a constant set by the table's parity, so it is not registered.
    if (i < ITERATIONS - 1) begin : g_angle
      logic [17:0] z_sum;
      logic [17:1] z_next;

      assign z_sum = !z[i][17] ? z[i] - arctangent(i) : z[i] + arctangent(i);

      always_ff @(posedge stage_clk[i+1]) begin
        z_next <= z_sum[17:1];
      end

      assign z[i+1] = {z_next, angle_low(i)};
    end
  end

  // Correct the gain in two stages, 19898 = 39 x 512 - 70
  always_ff @(posedge stage_clk[GAIN_HIGH]) begin
    x_high <= (27'(x[ITERATIONS]) <<< 5) + (27'(x[ITERATIONS]) <<< 3) - 27'(x[ITERATIONS]);
    y_high <= (27'(y[ITERATIONS]) <<< 5) + (27'(y[ITERATIONS]) <<< 3) - 27'(y[ITERATIONS]);
    x_low <= (28'(x[ITERATIONS]) <<< 6) + (28'(x[ITERATIONS]) <<< 2) + (28'(x[ITERATIONS]) <<< 1) - 28'sd65536;
    y_low <= (28'(y[ITERATIONS]) <<< 6) + (28'(y[ITERATIONS]) <<< 2) + (28'(y[ITERATIONS]) <<< 1) - 28'sd65536;
    side_high <= side[ITERATIONS];
  end

  assign x_sum = 19'(({x_high, 9'd0} - 36'(x_low)) >> 17);
  assign y_sum = 19'(({y_high, 9'd0} - 36'(y_low)) >> 17);

  always_ff @(posedge stage_clk[GAIN_SUM]) begin
    x_scaled <= x_sum;
    y_scaled <= y_sum;
    side_sum <= side_high;
  end

  // Saturate to 16 bits
  assign i_out = x_scaled[18:15] == 4'b0000 || x_scaled[18:15] == 4'b1111 ? x_scaled[15:0]
               : x_scaled[18] ? 16'h8000 : 16'h7fff;
  assign q_out = y_scaled[18:15] == 4'b0000 || y_scaled[18:15] == 4'b1111 ? y_scaled[15:0]
               : y_scaled[18] ? 16'h8000 : 16'h7fff;

  always_ff @(posedge stage_clk[OUTPUT]) begin
    ring_iq <= {i_out, q_out};
    {ring_carrier, ring_first, ring_last, ring_symbol, ring_marked} <= side_sum;
  end

endmodule
