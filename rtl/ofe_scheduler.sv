// Symbol scheduler

module ofe_scheduler
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        align_frame_start,
  input  logic        sample_valid,
  input  logic [33:0] sample_data,
  input  logic        sample_end,
  input  logic        sym_two_carriers,
  input  logic [1:0]  sym_size_c0,
  input  logic [1:0]  sym_size_c1,
  input  logic [8:0]  sym_cp_normal_c0,
  input  logic [8:0]  sym_cp_normal_c1,
  input  logic [6:0]  sym_cp_extra_c0,
  input  logic [6:0]  sym_cp_extra_c1,
  input  logic [5:0]  sym_half_symbols_c0,
  input  logic [5:0]  sym_half_symbols_c1,
  input  logic [15:0] sym_phase_c0,
  input  logic [15:0] sym_phase_c1,
  input  logic        sym_marked_c0,
  input  logic        sym_marked_c1,
  output logic        useful_valid,
  output logic        useful_abort,
  output logic [31:0] useful_iq,
  output logic        useful_carrier,
  output logic [11:0] useful_index,
  output logic [1:0]  useful_size,
  output logic [15:0] useful_phase,
  output logic        useful_first,
  output logic        useful_last,
  output logic [10:0] useful_symbol,
  output logic        useful_marked
);

  logic [1:0]  size_port [CARRIERS];
  logic [8:0]  cp_normal_port [CARRIERS];
  logic [6:0]  cp_extra_port [CARRIERS];
  logic [5:0]  half_symbols_port [CARRIERS];
  logic [15:0] phase_port [CARRIERS];
  logic        marked_port [CARRIERS];

  logic [1:0]  settings_delay;
  logic        two_carriers;
  logic [1:0]  size [CARRIERS];
  logic [8:0]  cp_last_normal [CARRIERS];
  logic [9:0]  cp_last_long [CARRIERS];
  logic [5:0]  half_last [CARRIERS];

  logic        in_useful [CARRIERS];
  logic [11:0] position [CARRIERS];
  logic [10:0] symbol [CARRIERS];
  logic [5:0]  half_position [CARRIERS];
  logic [15:0] phase [CARRIERS];
  logic        marked [CARRIERS];
  logic        started [CARRIERS];

  logic        sample_marker;
  logic        carrier;
  logic [9:0]  cp_last;
  logic        cp_done;
  logic [11:0] useful_last_index;
  logic        first;
  logic        last;
  logic        useful_next;
  logic        useful_clk;

  assign size_port[0] = sym_size_c0;
  assign size_port[1] = sym_size_c1;
  assign cp_normal_port[0] = sym_cp_normal_c0;
  assign cp_normal_port[1] = sym_cp_normal_c1;
  assign cp_extra_port[0] = sym_cp_extra_c0;
  assign cp_extra_port[1] = sym_cp_extra_c1;
  assign half_symbols_port[0] = sym_half_symbols_c0;
  assign half_symbols_port[1] = sym_half_symbols_c1;
  assign phase_port[0] = sym_phase_c0;
  assign phase_port[1] = sym_phase_c1;
  assign marked_port[0] = sym_marked_c0;
  assign marked_port[1] = sym_marked_c1;

  // Take the new settings two cycles after the frame start
  // The top changes the sym_ ports in the cycle after the frame start. The
  // first sample of the frame is the marker, which needs no setting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_delay <= 2'b00;
    end else begin
      settings_delay <= {settings_delay[0], align_frame_start};
    end
  end

  always_ff @(posedge clk) begin
    if (settings_delay[1]) begin
      two_carriers <= sym_two_carriers;
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_settings
    always_ff @(posedge clk) begin
      if (settings_delay[1]) begin
        size[c] <= size_port[c];
        cp_last_normal[c] <= cp_normal_port[c] - 9'd1;
        cp_last_long[c] <= {1'b0, cp_normal_port[c]} + {3'b000, cp_extra_port[c]} - 10'd1;
        half_last[c] <= half_symbols_port[c] - 6'd1;
      end
    end

    assign started[c] = in_useful[c] && position[c] != 12'd0;
  end

  // Select the carrier of the sample
  // The marker always belongs to carrier 0, even under the old settings.
  assign sample_marker = sample_data[33];
  assign carrier = !sample_marker && two_carriers && sample_data[32];

  assign cp_last = half_position[carrier] == 6'd0 ? cp_last_long[carrier] : {1'b0, cp_last_normal[carrier]};
  assign cp_done = position[carrier] == {2'b00, cp_last};
  assign useful_last_index = {size[carrier][1], size[carrier] != 2'd0, 10'h3ff};
  assign first = position[carrier] == 12'd0;
  assign last = position[carrier] == useful_last_index;
  assign useful_next = sample_valid && !sample_marker && in_useful[carrier];

  // Count the cyclic prefix and the useful samples of each carrier
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (sample_marker) begin
        for (int c = 0; c < CARRIERS; c++) begin
          in_useful[c] <= 1'b0;
          position[c] <= 12'd0;
          symbol[c] <= 11'd0;
          half_position[c] <= 6'd0;
        end
        position[0] <= 12'd1;
      end else if (!in_useful[carrier]) begin
        if (cp_done) begin
          in_useful[carrier] <= 1'b1;
          position[carrier] <= 12'd0;
        end else begin
          position[carrier] <= position[carrier] + 12'd1;
        end
      end else if (last) begin
        in_useful[carrier] <= 1'b0;
        position[carrier] <= 12'd0;
        symbol[carrier] <= symbol[carrier] + 11'd1;
        half_position[carrier] <= half_position[carrier] == half_last[carrier] ? 6'd0 : half_position[carrier] + 6'd1;
      end else begin
        position[carrier] <= position[carrier] + 12'd1;
      end
    end
  end

  // Hold the phase of the symbol from its first useful sample
  always_ff @(posedge clk) begin
    if (useful_next && first) begin
      phase[carrier] <= phase_port[carrier];
      marked[carrier] <= marked_port[carrier];
    end
  end

  // Register the useful sample for the rotator
  // Every started symbol is abandoned when the read ends early or at a marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      useful_valid <= 1'b0;
      useful_abort <= 1'b0;
    end else begin
      useful_valid <= useful_next;
      useful_abort <= sample_end && (started[0] || started[1]);
    end
  end

  ofe_clock_gate u_useful_gate (
    .clk         (clk),
    .enable      (useful_next),
    .test_enable (scan_en),
    .gated_clk   (useful_clk)
  );

  always_ff @(posedge useful_clk) begin
    useful_iq <= sample_data[31:0];
    useful_carrier <= carrier;
    useful_index <= position[carrier];
    useful_size <= size[carrier];
    useful_phase <= first ? phase_port[carrier] : phase[carrier];
    useful_first <= first;
    useful_last <= last;
    useful_symbol <= symbol[carrier];
    useful_marked <= first ? marked_port[carrier] : marked[carrier];
  end

endmodule
