// Elastic buffer crossing latency testbench

`timescale 1ps / 1fs

module ofe_crossing_tb;

  localparam realtime CORE_PERIOD = 813.8;
  localparam realtime LANE_PERIOD = 8138.0;
  localparam int LIMIT = 6;
  localparam int BINS = 10;
  localparam int HISTOGRAM = 16;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        lane_valid = 1'b0;
  logic [31:0] lane_iq = '0;
  logic        lane_carrier = 1'b0;
  logic        lane_marker = 1'b0;
  logic        lane_clear;
  logic        read_valid;
  logic [33:0] read_data;

  int unsigned seed = 1;
  int unsigned random_state;
  int          limit = LIMIT;
  int          samples = 2000;
  int          valid_percent = 90;
  realtime     phase;
  realtime     drift;

  ofe_elastic_buffer dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_valid   (lane_valid),
    .lane_iq      (lane_iq),
    .lane_carrier (lane_carrier),
    .lane_marker  (lane_marker),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .lane_clear   (lane_clear),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // Read the settings before any clock starts
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("valid_percent=%d", valid_percent));
    random_state = seed;
    void'($urandom(random_state));
    $timeformat(-12, 1, " ps", 12);
    phase = ($urandom % 8138) * 1.0 + ($urandom % 1000) / 1000.0;

    // Drift the lane phase slowly, so that every core phase is met
    drift = 2.0 + ($urandom % 6000) / 1000.0;
    if ($urandom % 2) begin
      drift = -drift;
    end
    $display("seed %0d, lane phase %0.3f ps, drift %0.3f ps per lane cycle, limit %0d core cycles",
             seed, phase, drift, limit);
  end

  // Clocks
  initial begin
    #(CORE_PERIOD / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #1;
    #(phase);
    forever begin
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2.0);
      lane_clk = 1'b0;
      #(LANE_PERIOD / 2.0 + drift);
    end
  end

  // Drive the lane stream on the falling edge
  always @(negedge lane_clk) begin
    lane_valid <= ($urandom % 100) < valid_percent;
    lane_iq <= $urandom;
    lane_carrier <= $urandom;
    lane_marker <= ($urandom % 50) == 0;
  end

  // Count core edges and record every pointer launch
  int          core_edges = 0;
  logic [33:0] pending_data [$];
  int          pending_edge [$];
  int          histogram [HISTOGRAM];
  int          phase_bins [BINS];
  int          measured = 0;
  int          worst = 0;
  int          over = 0;
  int          wrong = 0;
  logic [33:0] expected;
  bit          check_due = 1'b0;

  always @(posedge lane_clk) begin
    if (dut.lane_write) begin
      pending_data.push_back(dut.input_data);
      pending_edge.push_back(core_edges);
      phase_bins[$rtoi(($realtime - CORE_PERIOD / 2.0) / CORE_PERIOD * BINS) % BINS]++;
    end
  end

  // Match each core read to the oldest launch
  always @(posedge core_clk) begin
    int latency;
    core_edges++;
    check_due = 1'b0;
    if (dut.core_read) begin
      if (pending_data.size() == 0) begin
        $display("ERROR core read at %0t without a launched sample", $realtime);
        wrong++;
      end else begin
        expected = pending_data.pop_front();
        latency = core_edges - pending_edge.pop_front();
        histogram[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
        if (latency > worst) begin
          worst = latency;
        end
        if (latency > limit) begin
          over++;
          if (over <= 10) begin
            $display("ERROR sample %0d took %0d core cycles at %0t", measured, latency, $realtime);
          end
        end
        measured++;
        check_due = 1'b1;
      end
    end
  end

  // Compare the register that first holds the sample
  always @(negedge core_clk) begin
    if (check_due && read_data !== expected) begin
      wrong++;
      if (wrong <= 10) begin
        $display("ERROR sample %0d read %h, expected %h", measured - 1, read_data, expected);
      end
    end
  end

  // Stop a run that no longer moves
  initial begin
    #2;
    #((samples + 1000) * 2.0 * LANE_PERIOD);
    $display("CROSSING FAIL: time-out after %0d of %0d samples", measured, samples);
    $finish;
  end

  initial begin
    for (int index = 0; index < HISTOGRAM; index++) begin
      histogram[index] = 0;
    end
    for (int index = 0; index < BINS; index++) begin
      phase_bins[index] = 0;
    end

    // Reset both sides
    repeat (64) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge lane_clk);
    lane_rst_n <= 1'b1;
    wait (dut.lane_hold == 1'b0);
    $display("buffer out of hold at %0t", $realtime);

    // Stream until enough samples are through
    while (measured < samples) begin
      @(posedge core_clk);
      if (measured > 0 && measured % 500 == 0 && dut.core_read) begin
        $display("%0d samples measured, worst %0d core cycles", measured, worst);
      end
    end
    repeat (4) @(posedge core_clk);

    // Summarize
    $display("core cycles  samples");
    for (int index = 0; index < HISTOGRAM; index++) begin
      if (histogram[index] != 0) begin
        $display("%11d  %7d", index, histogram[index]);
      end
    end
    $write("launch phase bins of the core period:");
    for (int index = 0; index < BINS; index++) begin
      $write(" %0d", phase_bins[index]);
    end
    $write("\n");
    $display("%0d samples, max %0d core cycles, limit %0d", measured, worst, limit);
    if (over == 0 && wrong == 0 && measured >= samples) begin
      $display("CROSSING PASS: max %0d core cycles within %0d", worst, limit);
    end else begin
      $display("CROSSING FAIL: %0d samples over %0d core cycles, %0d data errors", over, limit, wrong);
    end
    $finish;
  end

endmodule
