// Four-state reset testbench of ofe_top

`timescale 1ps / 100fs

module ofe_xcheck_tb;

  localparam realtime CORE_HALF = 406.9;
  localparam realtime LANE_PERIOD = 8138.0;
  localparam realtime SCAN_HALF = 5000.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int LANE_RESET_CYCLES = 4;
  localparam int READY_CYCLES = 6;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  lane_clk = '0;
  logic [7:0]  lane_rst_n = '0;
  logic        scan_clk = 1'b0;

  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_iq;
  logic [11:0] out_index;
  logic [2:0]  out_antenna;
  logic        out_carrier;
  logic [10:0] out_symbol;
  logic [1:0]  out_frame;
  logic        out_first;
  logic        out_last;
  logic        out_marked;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [31:0] cfg_data = '0;
  logic [7:0]  cfg_aligned;
  logic [7:0]  cfg_flags;
  logic [15:0] cfg_drop_count;
  logic [23:0] scan_out;

  int unsigned seed = 1;
  int          cycles = 4000;
  bit          skip_reset = 1'b0;
  int          errors = 0;
  int          samples = 0;
  int          ready_cycle = -1;

  ofe_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_valid    (1'b0),
    .lane0_iq       (32'd0),
    .lane0_carrier  (1'b0),
    .lane0_marker   (1'b0),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_valid    (1'b0),
    .lane1_iq       (32'd0),
    .lane1_carrier  (1'b0),
    .lane1_marker   (1'b0),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_valid    (1'b0),
    .lane2_iq       (32'd0),
    .lane2_carrier  (1'b0),
    .lane2_marker   (1'b0),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_valid    (1'b0),
    .lane3_iq       (32'd0),
    .lane3_carrier  (1'b0),
    .lane3_marker   (1'b0),
    .lane4_clk      (lane_clk[4]),
    .lane4_rst_n    (lane_rst_n[4]),
    .lane4_valid    (1'b0),
    .lane4_iq       (32'd0),
    .lane4_carrier  (1'b0),
    .lane4_marker   (1'b0),
    .lane5_clk      (lane_clk[5]),
    .lane5_rst_n    (lane_rst_n[5]),
    .lane5_valid    (1'b0),
    .lane5_iq       (32'd0),
    .lane5_carrier  (1'b0),
    .lane5_marker   (1'b0),
    .lane6_clk      (lane_clk[6]),
    .lane6_rst_n    (lane_rst_n[6]),
    .lane6_valid    (1'b0),
    .lane6_iq       (32'd0),
    .lane6_carrier  (1'b0),
    .lane6_marker   (1'b0),
    .lane7_clk      (lane_clk[7]),
    .lane7_rst_n    (lane_rst_n[7]),
    .lane7_valid    (1'b0),
    .lane7_iq       (32'd0),
    .lane7_carrier  (1'b0),
    .lane7_marker   (1'b0),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_iq         (out_iq),
    .out_index      (out_index),
    .out_antenna    (out_antenna),
    .out_carrier    (out_carrier),
    .out_symbol     (out_symbol),
    .out_frame      (out_frame),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_marked     (out_marked),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .cfg_aligned    (cfg_aligned),
    .cfg_flags      (cfg_flags),
    .cfg_drop_count (cfg_drop_count),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CORE_HALF) core_clk = !core_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    int unsigned lane_seed;

    // Start each lane at its own phase
    initial begin
      lane_seed = 1;
      void'($value$plusargs("seed=%d", lane_seed));
      lane_seed = lane_seed * 32'd2654435761 + n * 32'd40503;
      lane_seed = lane_seed ^ (lane_seed >> 13);
      #(1.0 * (lane_seed % 8138));
      forever begin
        lane_clk[n] = 1'b1;
        #(LANE_PERIOD / 2.0);
        lane_clk[n] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end

    // Release each lane reset after its minimum length
    initial begin
      if (!$test$plusargs("skip_reset")) begin
        repeat (LANE_RESET_CYCLES) @(posedge lane_clk[n]);
        #(LANE_PERIOD / 4.0);
      end
      lane_rst_n[n] = 1'b1;
    end
  end

  // Count unknown samples per output
  localparam int OUTPUTS = 15;

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  bit framing_when_valid = 1'b0;

  function automatic string name_of(int index);
    case (index)
      0: return "out_valid";
      1: return "cfg_ready";
      2: return "cfg_aligned";
      3: return "cfg_flags";
      4: return "cfg_drop_count";
      5: return "scan_out";
      6: return "out_first";
      7: return "out_last";
      8: return "out_marked";
      9: return "out_antenna";
      10: return "out_carrier";
      11: return "out_symbol";
      12: return "out_frame";
      13: return "out_index";
      default: return "out_iq";
    endcase
  endfunction

  task automatic check(int index, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 32'd1);
    if ($isunknown(value & mask)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = samples + READY_CYCLES;
        $display("unknown %s = %b at cycle %0d after release", name_of(index), value & mask,
                 first_unknown[index]);
      end
      unknown[index]++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    skip_reset = $test$plusargs("skip_reset");
    framing_when_valid = $test$plusargs("framing_when_valid");
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    $display("seed %0d, %0d core cycles after reset", seed, cycles);
    if (skip_reset) begin
      $display("resets skipped");
    end
    if (framing_when_valid) begin
      $display("framing bits checked only while out_valid is high");
    end

    // Hold the core reset for its minimum length
    if (!skip_reset) begin
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #(CORE_HALF / 2.0);
    end
    core_rst_n = 1'b1;
    $display("core reset released at %0t ps, lane resets %b", $realtime, lane_rst_n);

    // Wait out the reset-to-ready time
    repeat (READY_CYCLES) @(posedge core_clk);

    // Sample every output once per core cycle
    repeat (cycles) begin
      @(negedge core_clk);
      check(0, out_valid, 1);
      check(1, cfg_ready, 1);
      check(2, cfg_aligned, 8);
      check(3, cfg_flags, 8);
      check(4, cfg_drop_count, 16);
      check(5, scan_out, 24);
      if (!framing_when_valid || out_valid !== 1'b0) begin
        check(6, out_first, 1);
        check(7, out_last, 1);
        check(8, out_marked, 1);
        check(9, out_antenna, 3);
        check(10, out_carrier, 1);
        check(11, out_symbol, 11);
        check(12, out_frame, 2);
      end
      if (out_valid !== 1'b0) begin
        check(13, out_index, 12);
        check(14, out_iq, 32);
      end
      if (ready_cycle < 0 && cfg_ready === 1'b1) begin
        ready_cycle = samples + READY_CYCLES;
      end
      samples++;
      if (samples % 1000 == 0) begin
        $display("%0d cycles sampled", samples);
      end
    end

    // Summarize
    $display("cfg_ready high from cycle %0d after release", ready_cycle);
    $display("%-16s %8s %8s", "output", "unknown", "first");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-16s %8d %8d", name_of(index), unknown[index], first_unknown[index]);
      errors += unknown[index];
    end
    if (errors == 0 && samples == cycles) begin
      $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples of control outputs in %0d cycles", errors, samples);
    end
    $finish;
  end

endmodule
