// FFT twiddle generator

module ofe_fft_generator (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall,
  output logic        ready,
  output logic [31:0] entry_512,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_data
);

  // Each entry takes a load, 24 CORDIC iterations and 2 scaling steps of
  // two cycles each, and a store: 54 cycles, 27,702 for all 513.
  typedef enum logic [1:0] {
    LOAD,
    OPERAND,
    ADD,
    STORE
  } step_t;

  step_t       step;
  logic [4:0]  iteration;
  logic [9:0]  entry;
  logic        gated_clk;
  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] z;
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] operand_z;
  logic        carry_x;
  logic        carry_y;
  logic        carry_z;
  logic [31:0] even_entry;
  logic [31:0] result;

  // step through the entries
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step <= LOAD;
      iteration <= '0;
      entry <= '0;
      ready <= 1'b0;
    end else if (!stall && !ready) begin
      case (step)
        LOAD: begin
          iteration <= '0;
          step <= OPERAND;
        end
        OPERAND: begin
          step <= ADD;
        end
        ADD: begin
          if (iteration == 5'd25) begin
            step <= STORE;
          end else begin
            iteration <= iteration + 1'b1;
            step <= OPERAND;
          end
        end
        default: begin
          if (entry[9]) begin
            ready <= 1'b1;
          end else begin
            entry <= entry + 1'b1;
            step <= LOAD;
          end
        end
      endcase
    end
  end

  ofe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!stall && !ready),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // arctangent table, round(atan(2^-i) x 2^32 / (2 pi))
  logic [31:0] angle;

  always_comb begin
    case (iteration)
      5'd0: angle = 32'd536870912;
      5'd1: angle = 32'd316933406;
      5'd2: angle = 32'd167458907;
      5'd3: angle = 32'd85004756;
      5'd4: angle = 32'd42667331;
      5'd5: angle = 32'd21354465;
      5'd6: angle = 32'd10679838;
      5'd7: angle = 32'd5340245;
      5'd8: angle = 32'd2670163;
      5'd9: angle = 32'd1335087;
      5'd10: angle = 32'd667544;
      5'd11: angle = 32'd333772;
      5'd12: angle = 32'd166886;
      5'd13: angle = 32'd83443;
      5'd14: angle = 32'd41722;
      5'd15: angle = 32'd20861;
      5'd16: angle = 32'd10430;
      5'd17: angle = 32'd5215;
      5'd18: angle = 32'd2608;
      5'd19: angle = 32'd1304;
      5'd20: angle = 32'd652;
      5'd21: angle = 32'd326;
      5'd22: angle = 32'd163;
      5'd23: angle = 32'd81;
      default: angle = 32'd0;
    endcase
  end

  // shift the operands, y into x and x into y while rotating
  logic        rotating;
  logic        positive;
  logic [4:0]  shift;
  logic [31:0] shifted_x;
  logic [31:0] shifted_y;

  assign rotating = iteration < 5'd24;
  assign positive = !z[31];
  assign shift = rotating ? iteration : 5'd15;
  assign shifted_x = $signed(rotating ? y : x) >>> shift;
  assign shifted_y = $signed(rotating ? x : y) >>> shift;

  // Scale by (v x 32767 + 2^29) >> 30 without a multiplier, as two more
  // additions: v - ceil(v / 2^15), then + 2^14. The result is in bits 30:15.
  always_ff @(posedge gated_clk) begin
    case (step)
      LOAD: begin
        x <= 32'd652032874;
        y <= '0;
        z <= {2'b00, entry, 20'd0};
      end
      OPERAND: begin
        if (rotating) begin
          operand_x <= positive ? ~shifted_x : shifted_x;
          operand_y <= positive ? shifted_y : ~shifted_y;
          operand_z <= positive ? ~angle : angle;
          carry_x <= positive;
          carry_y <= !positive;
          carry_z <= positive;
        end else if (iteration == 5'd24) begin
          operand_x <= ~shifted_x;
          operand_y <= ~shifted_y;
          operand_z <= '0;
          carry_x <= x[14:0] == '0;
          carry_y <= y[14:0] == '0;
          carry_z <= 1'b0;
        end else begin
          operand_x <= 32'd16384;
          operand_y <= 32'd16384;
          operand_z <= '0;
          carry_x <= 1'b0;
          carry_y <= 1'b0;
          carry_z <= 1'b0;
        end
      end
      ADD: begin
        x <= x + operand_x + 32'(carry_x);
        y <= y + operand_y + 32'(carry_y);
        z <= z + operand_z + 32'(carry_z);
      end
      default: begin
        if (entry[9]) begin
          entry_512 <= result;
        end else if (!entry[0]) begin
          even_entry <= result;
        end
      end
    endcase
  end

  // write two entries per word, the even one in bits 31:0
  assign result = {x[30:15], y[30:15]};
  assign table_write = step == STORE && entry[0] && !stall && !ready;
  assign table_address = entry[8:1];
  assign table_data = {result, even_entry};

endmodule
