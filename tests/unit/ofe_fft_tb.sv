// FFT unit testbench

module ofe_fft_tb;

  localparam int MAX_LINES = 1 << 18;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        stall = 1'b0;
  logic        in_valid;
  logic [31:0] in_iq;
  logic [1:0]  in_size;
  logic        in_first;
  logic [17:0] in_tag;
  logic        twiddle_ready;
  logic        out_valid;
  logic [31:0] out_iq;
  logic [11:0] out_index;
  logic        out_first;
  logic        out_last;
  logic [17:0] out_tag;

  logic [55:0] stimulus [MAX_LINES];
  logic [63:0] expected [MAX_LINES];
  logic [31:0] counts [2];
  int          stimulus_count;
  int          expected_count;
  int          stall_percent;
  string       data;

  int          feed_pointer = 0;
  int          check_pointer = 0;
  bit          feeding = 1'b0;
  int          stall_left = 0;
  longint      now = 0;
  longint      starts [$];
  int          errors = 0;
  int          symbols_done = 0;
  int          cycles = 0;

  always #1 core_clk = !core_clk;

  ofe_fft u_fft (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .stall         (stall),
    .in_valid      (in_valid),
    .in_iq         (in_iq),
    .in_size       (in_size),
    .in_first      (in_first),
    .in_tag        (in_tag),
    .twiddle_ready (twiddle_ready),
    .out_valid     (out_valid),
    .out_iq        (out_iq),
    .out_index     (out_index),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_tag       (out_tag)
  );

  // present the current stimulus line
  always_comb begin
    if (feeding && feed_pointer < stimulus_count) begin
      {in_valid, in_first, in_size, in_tag, in_iq} = stimulus[feed_pointer][53:0];
    end else begin
      {in_valid, in_first, in_size, in_tag, in_iq} = '0;
    end
  end

  // advance on every cycle without stall, stall in random bursts
  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (!stall) begin
      now <= now + 1;
      if (feeding && feed_pointer < stimulus_count) begin
        feed_pointer <= feed_pointer + 1;
      end
    end
    if (feeding && stall_left > 0) begin
      stall <= 1'b1;
      stall_left <= stall_left - 1;
    end else if (feeding && $urandom_range(99) < stall_percent) begin
      stall <= 1'b1;
      stall_left <= $urandom_range(3);
    end else begin
      stall <= 1'b0;
    end
  end

  // check every output and the latency of every symbol
  always @(posedge core_clk) begin
    if (in_valid && in_first && !stall) begin
      starts.push_back(now);
    end
    if (out_valid) begin
      if (check_pointer >= expected_count) begin
        errors++;
        $display("ERROR: output beyond the expected %0d", expected_count);
      end else if ({out_index, out_first, out_last, out_tag, out_iq} != expected[check_pointer]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR: output %0d got index %03x first %0d last %0d tag %05x iq %08x, expected %016x",
                   check_pointer, out_index, out_first, out_last, out_tag, out_iq, expected[check_pointer]);
        end
      end
      if (out_first) begin
        if (starts.size() == 0) begin
          errors++;
          $display("ERROR: symbol output without an input");
        end else if (now - starts[0] != longint'(u_fft.LATENCY)) begin
          errors++;
          $display("ERROR: latency %0d, expected %0d", now - starts[0], u_fft.LATENCY);
          void'(starts.pop_front());
        end else begin
          void'(starts.pop_front());
        end
      end
      if (out_last) begin
        symbols_done <= symbols_done + 1;
        $display("ofe_fft_tb: symbol %0d out at cycle %0d", symbols_done, cycles);
      end
      check_pointer <= check_pointer + 1;
    end
  end

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      data = ".";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 5;
    end
    $readmemh({data, "/counts.hex"}, counts);
    stimulus_count = counts[0];
    expected_count = counts[1];
    $readmemh({data, "/stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({data, "/expected.hex"}, expected, 0, expected_count - 1);
    $display("ofe_fft_tb: %0d input cycles, %0d outputs, stall %0d%%", stimulus_count, expected_count, stall_percent);

    // hold reset, then wait for the twiddle table
    repeat (64) @(negedge core_clk);
    core_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!twiddle_ready && waited < 40000) begin
        @(negedge core_clk);
        waited++;
      end
      $display("ofe_fft_tb: twiddle_ready after %0d cycles", waited);
      if (waited > 32768) begin
        errors++;
        $display("ERROR: twiddle table later than 32768 cycles");
      end
    end

    // feed, then drain with idle cycles
    feeding = 1'b1;
    wait (feed_pointer == stimulus_count);
    begin
      int drained;
      drained = 0;
      while (check_pointer < expected_count && drained < 20 * u_fft.LATENCY) begin
        @(negedge core_clk);
        drained++;
      end
    end
    repeat (u_fft.LATENCY) @(negedge core_clk);
    feeding = 1'b0;
    repeat (100) @(negedge core_clk);

    if (check_pointer != expected_count) begin
      errors++;
      $display("ERROR: %0d outputs of %0d", check_pointer, expected_count);
    end
    if (errors == 0) begin
      $display("PASS: %0d outputs of %0d symbols bit-exact, latency %0d", check_pointer, symbols_done, u_fft.LATENCY);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
