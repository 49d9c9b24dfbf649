// Ring, arbiter, FFT input and output FIFO testbench

`timescale 1ns / 1ps

module ofe_ring_tb;

  import ofe_pkg::*;

  localparam int FFT_DELAY = 24;
  localparam int THROUGHPUT_LIMIT = 32800;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 core_clk = ~core_clk;

  // Settings and partition side
  logic             two_carriers = 1'b0;
  logic [1:0]       size_c0 = SIZE_4096;
  logic [1:0]       size_c1 = SIZE_2048;
  logic [1:0]       frame = 2'd0;
  logic [7:0]       ring_valid = '0;
  logic [7:0][31:0] ring_iq = '0;
  logic [7:0]       ring_carrier = '0;
  logic [7:0]       ring_first = '0;
  logic [7:0]       ring_last = '0;
  logic [7:0][10:0] ring_symbol = '0;
  logic [7:0]       ring_marked = '0;
  logic [7:0]       ring_abort = '0;

  logic [7:0]       drop;
  logic [7:0]       ring_free;
  logic [15:0]      ready;
  logic [15:0][1:0] request_size;
  logic [15:0]      grant;
  logic             grant_request;
  logic             grant_valid;
  logic [3:0]       grant_index;
  logic [7:0]       start;
  logic [7:0]       read_valid;
  logic [7:0]       read_first;
  logic [7:0][31:0] read_iq;
  logic [7:0]       read_carrier;
  logic [7:0][1:0]  read_size;
  logic [7:0][10:0] read_symbol;
  logic [7:0][1:0]  read_frame;
  logic [7:0]       read_marked;

  logic             stall;
  logic             twiddle_ready = 1'b0;
  logic             fft_valid;
  logic [31:0]      fft_iq;
  logic [1:0]       fft_size;
  logic             fft_first;
  logic [17:0]      fft_tag;

  logic             model_valid;
  logic [31:0]      model_iq;
  logic [11:0]      model_index;
  logic             model_first;
  logic             model_last;
  logic [17:0]      model_tag;

  logic             out_valid;
  logic             out_ready = 1'b1;
  logic [31:0]      out_iq;
  logic [11:0]      out_index;
  logic [2:0]       out_antenna;
  logic             out_carrier;
  logic [10:0]      out_symbol;
  logic [1:0]       out_frame;
  logic             out_first;
  logic             out_last;
  logic             out_marked;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_ring
    ofe_ring u_ring (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .stall          (stall),
      .two_carriers   (two_carriers),
      .size_c0        (size_c0),
      .size_c1        (size_c1),
      .frame          (frame),
      .ring_valid     (ring_valid[a]),
      .ring_iq        (ring_iq[a]),
      .ring_carrier   (ring_carrier[a]),
      .ring_first     (ring_first[a]),
      .ring_last      (ring_last[a]),
      .ring_symbol    (ring_symbol[a]),
      .ring_marked    (ring_marked[a]),
      .ring_abort     (ring_abort[a]),
      .drop           (drop[a]),
      .ready          (ready[2*a+1:2*a]),
      .layout_size_c0 (request_size[2*a]),
      .layout_size_c1 (request_size[2*a+1]),
      .grant          (grant[2*a+1:2*a]),
      .start          (start[a]),
      .read_valid     (read_valid[a]),
      .read_first     (read_first[a]),
      .read_iq        (read_iq[a]),
      .read_carrier   (read_carrier[a]),
      .read_size      (read_size[a]),
      .read_symbol    (read_symbol[a]),
      .read_frame     (read_frame[a]),
      .read_marked    (read_marked[a])
    );

    assign ring_free[a] = u_ring.all_free;
  end

  ofe_arbiter u_arbiter (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .stall       (stall),
    .ready       (ready),
    .request     (grant_request),
    .grant_valid (grant_valid),
    .grant_index (grant_index),
    .grant       (grant)
  );

  ofe_fft_input u_fft_input (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .twiddle_ready (twiddle_ready),
    .grant_request (grant_request),
    .grant_valid   (grant_valid),
    .grant_index   (grant_index),
    .request_size  (request_size),
    .start         (start),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_iq       (read_iq),
    .read_carrier  (read_carrier),
    .read_size     (read_size),
    .read_symbol   (read_symbol),
    .read_frame    (read_frame),
    .read_marked   (read_marked),
    .fft_valid     (fft_valid),
    .fft_iq        (fft_iq),
    .fft_size      (fft_size),
    .fft_first     (fft_first),
    .fft_tag       (fft_tag)
  );

  ofe_out_fifo u_out_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .fft_valid   (model_valid),
    .fft_iq      (model_iq),
    .fft_index   (model_index),
    .fft_first   (model_first),
    .fft_last    (model_last),
    .fft_tag     (model_tag),
    .almost_full (stall),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_iq      (out_iq),
    .out_index   (out_index),
    .out_antenna (out_antenna),
    .out_carrier (out_carrier),
    .out_symbol  (out_symbol),
    .out_frame   (out_frame),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_marked  (out_marked)
  );

  // Sample value of antenna a, carrier c, symbol s, index k
  function automatic logic [31:0] pattern(input int a, input int c, input int s, input int k);
    return {3'(a), 1'(c), 4'(s), 12'(k), 12'(a * 1237 + c * 611 + s * 97 + k * 13)};
  endfunction

  function automatic int points(input logic [1:0] size);
    return 1024 << size;
  endfunction

  int unsigned cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // FFT stand-in: a delay over non-stalled cycles with the FFT's framing
  logic [FFT_DELAY-1:0]       pipe_valid = '0;
  logic [FFT_DELAY-1:0][31:0] pipe_iq;
  logic [FFT_DELAY-1:0][11:0] pipe_index;
  logic [FFT_DELAY-1:0]       pipe_first;
  logic [FFT_DELAY-1:0]       pipe_last;
  logic [FFT_DELAY-1:0][17:0] pipe_tag;
  int                         input_position = 0;

  always @(posedge core_clk) begin
    if (!stall) begin
      pipe_valid <= {pipe_valid[FFT_DELAY-2:0], fft_valid};
      pipe_iq <= {pipe_iq[FFT_DELAY-2:0], fft_iq};
      pipe_index <= {pipe_index[FFT_DELAY-2:0], 12'(fft_first ? 0 : input_position)};
      pipe_first <= {pipe_first[FFT_DELAY-2:0], fft_first};
      pipe_last <= {pipe_last[FFT_DELAY-2:0], fft_valid && (fft_first ? 0 : input_position) == points(fft_size) - 1};
      pipe_tag <= {pipe_tag[FFT_DELAY-2:0], fft_tag};
      if (fft_valid) begin
        input_position <= (fft_first ? 0 : input_position) + 1;
      end
    end
  end

  assign model_valid = pipe_valid[FFT_DELAY-1] && !stall;
  assign model_iq = pipe_iq[FFT_DELAY-1];
  assign model_index = pipe_index[FFT_DELAY-1];
  assign model_first = pipe_first[FFT_DELAY-1];
  assign model_last = pipe_last[FFT_DELAY-1];
  assign model_tag = pipe_tag[FFT_DELAY-1];

  // Lane streams, one sample per carrier per tick
  int  gap_length [ANTENNAS][CARRIERS];
  bit  stream_on [ANTENNAS][CARRIERS];
  int  gap_left [ANTENNAS][CARRIERS];
  int  position [ANTENNAS][CARRIERS];
  int  symbol [ANTENNAS][CARRIERS];
  int  symbols_left [ANTENNAS][CARRIERS];
  int  tick = 0;
  bit  tick_carrier = 0;

  // Expected symbols per antenna and carrier, in order
  int  expected [ANTENNAS][CARRIERS][$];
  bit  open_symbol [ANTENNAS][CARRIERS];
  int  first_symbol_d1 [ANTENNAS];
  int  first_symbol_d2 [ANTENNAS];
  int  first_carrier_d1 [ANTENNAS];
  int  first_carrier_d2 [ANTENNAS];
  bit  first_d1 [ANTENNAS];
  bit  first_d2 [ANTENNAS];
  bit  abort_request [ANTENNAS];
  bit  abort_now;
  int  drops = 0;
  int  aborted = 0;

  always @(posedge core_clk) begin
    ring_valid <= '0;
    ring_first <= '0;
    ring_last <= '0;
    ring_abort <= '0;

    // Note which first samples the rings took
    for (int a = 0; a < ANTENNAS; a++) begin
      if (first_d2[a]) begin
        if (drop[a]) begin
          drops++;
          open_symbol[a][first_carrier_d2[a]] = 1'b0;
        end else begin
          expected[a][first_carrier_d2[a]].push_back(first_symbol_d2[a] + 2048 * int'(frame));
        end
      end
      first_d2[a] = first_d1[a];
      first_symbol_d2[a] = first_symbol_d1[a];
      first_carrier_d2[a] = first_carrier_d1[a];
      first_d1[a] = 1'b0;
    end

    // Abandon the symbols in progress once no first sample awaits its decision
    for (int a = 0; a < ANTENNAS; a++) begin
      if (abort_request[a] && !first_d2[a]) begin
        ring_abort[a] <= 1'b1;
        for (int c = 0; c < CARRIERS; c++) begin
          if (open_symbol[a][c]) begin
            void'(expected[a][c].pop_back());
            open_symbol[a][c] = 1'b0;
            aborted++;
          end
          if (position[a][c] != 0) begin
            position[a][c] = 0;
            symbol[a][c]++;
            gap_left[a][c] = gap_length[a][c];
          end
        end
      end
    end

    tick = tick == TICK_PERIOD - 1 ? 0 : tick + 1;
    if (tick == 0) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        int c;
        c = two_carriers ? int'(tick_carrier) : 0;
        abort_now = abort_request[a] && !first_d2[a];
        if (stream_on[a][c] && !abort_now) begin
          if (gap_left[a][c] > 0) begin
            gap_left[a][c]--;
          end else begin
            ring_valid[a] <= 1'b1;
            ring_iq[a] <= pattern(a, c, symbol[a][c], position[a][c]);
            ring_carrier[a] <= 1'(c);
            ring_first[a] <= position[a][c] == 0;
            ring_last[a] <= position[a][c] == points(c == 0 ? size_c0 : size_c1) - 1;
            ring_symbol[a] <= 11'(symbol[a][c]);
            ring_marked[a] <= symbol[a][c] % 3 == 1;
            if (position[a][c] == 0) begin
              first_d1[a] = 1'b1;
              first_symbol_d1[a] = symbol[a][c];
              first_carrier_d1[a] = c;
              open_symbol[a][c] = 1'b1;
            end
            if (position[a][c] == points(c == 0 ? size_c0 : size_c1) - 1) begin
              position[a][c] = 0;
              symbol[a][c]++;
              gap_left[a][c] = gap_length[a][c];
              open_symbol[a][c] = 1'b0;
              symbols_left[a][c]--;
              if (symbols_left[a][c] == 0) begin
                stream_on[a][c] = 1'b0;
              end
            end else begin
              position[a][c]++;
            end
          end
        end
      end
      tick_carrier = !tick_carrier;
    end

    for (int a = 0; a < ANTENNAS; a++) begin
      if (abort_request[a] && !first_d2[a]) begin
        abort_request[a] = 1'b0;
      end
    end
  end

  task automatic start_streams(input int symbols, input int gap_c0, input int gap_c1);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        gap_length[a][c] = c == 0 ? gap_c0 : gap_c1;
        gap_left[a][c] = gap_length[a][c];
        position[a][c] = 0;
        symbol[a][c] = 0;
        symbols_left[a][c] = symbols;
        stream_on[a][c] = c == 0 || two_carriers;
      end
    end
  endtask

  function automatic bit streams_done();
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (stream_on[a][c]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_delivered();
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (expected[a][c].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return input_left == 0 && pipe_valid == '0 && !out_valid && scoreboard.size() == 0;
  endfunction

  // Check the FFT input contract and the data of each symbol
  int  input_left = 0;
  int  input_k = 0;
  int  input_antenna;
  int  input_carrier;
  int  input_symbol;
  int  symbols_in = 0;
  int  batch_count = 0;
  int  batch_first_cycle;
  int  batch_last_cycle;
  bit  measure = 1'b0;
  int  worst_gap = 0;
  int  gap_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && !stall) begin
      if (fft_valid && fft_first) begin
        if (input_left != 0) begin
          $display("ERROR cycle %0d: first sample with %0d samples of the last symbol missing", cycle, input_left);
          errors++;
        end
        input_antenna = fft_tag[17:15];
        input_carrier = fft_tag[14];
        input_symbol = fft_tag[13:3];
        input_left = points(fft_size);
        input_k = 0;
        if (expected[input_antenna][input_carrier].size() == 0) begin
          $display("ERROR cycle %0d: symbol %0d of antenna %0d carrier %0d was not expected", cycle, input_symbol, input_antenna, input_carrier);
          errors++;
        end else begin
          int want;
          want = expected[input_antenna][input_carrier].pop_front();
          if (want != input_symbol + 2048 * int'(fft_tag[2:1])) begin
            $display("ERROR cycle %0d: antenna %0d carrier %0d sent symbol %0d, expected %0d", cycle, input_antenna, input_carrier, input_symbol, want);
            errors++;
          end
        end
        if (fft_tag[0] != (input_symbol % 3 == 1)) begin
          $display("ERROR cycle %0d: wrong marked flag in tag %h", cycle, fft_tag);
          errors++;
        end
        if (measure && batch_count == 0) begin
          batch_first_cycle = cycle;
        end
        if (measure && batch_count > 0 && gap_cycles > worst_gap) begin
          worst_gap = gap_cycles;
        end
        symbols_in++;
      end
      if (fft_valid) begin
        gap_cycles = 0;
        if (input_left == 0) begin
          $display("ERROR cycle %0d: sample outside a symbol", cycle);
          errors++;
        end else begin
          if (fft_iq != pattern(input_antenna, input_carrier, input_symbol, input_k)) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d: antenna %0d carrier %0d symbol %0d sample %0d is %h", cycle, input_antenna, input_carrier, input_symbol, input_k, fft_iq);
            end
            errors++;
          end
          input_k++;
          input_left--;
          if (input_left == 0 && measure) begin
            batch_count++;
            batch_last_cycle = cycle;
          end
        end
      end else begin
        gap_cycles++;
        if (input_left != 0) begin
          $display("ERROR cycle %0d: gap inside a symbol", cycle);
          errors++;
        end
      end
    end
  end

  // Compare the FIFO output with the FFT stand-in's output
  logic [63:0] scoreboard [$];
  logic [63:0] held_entry;
  bit          was_waiting = 1'b0;
  int          transfers = 0;

  always @(posedge core_clk) begin
    logic [63:0] seen;
    seen = {out_iq, out_index, out_antenna, out_carrier, out_symbol, out_frame, out_first, out_last, out_marked};
    if (core_rst_n) begin
      if (was_waiting && (!out_valid || seen != held_entry)) begin
        $display("ERROR cycle %0d: output changed while waiting for out_ready", cycle);
        errors++;
      end
      if (out_valid && out_ready) begin
        if (scoreboard.size() == 0) begin
          $display("ERROR cycle %0d: output transfer with nothing expected", cycle);
          errors++;
        end else begin
          logic [63:0] want;
          want = scoreboard.pop_front();
          if (want != seen) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d: output %h, expected %h", cycle, seen, want);
            end
            errors++;
          end
        end
        transfers++;
      end
      if (model_valid) begin
        scoreboard.push_back({model_iq, model_index, model_tag[17:14], model_tag[13:3], model_tag[2:1], model_first, model_last, model_tag[0]});
      end
      was_waiting = out_valid && !out_ready;
      held_entry = seen;
    end
  end

  // Back-pressure from L1
  int ready_mode = 0;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom % 4) != 0;
      default: out_ready <= ($urandom % 100) < 30;
    endcase
  end

  int stall_cycles = 0;

  always @(posedge core_clk) begin
    if (stall) begin
      stall_cycles++;
    end
  end

  task automatic wait_delivered(input int limit);
    int waited;
    waited = 0;
    while (!(streams_done() && all_delivered()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: symbols still waiting after %0d cycles", limit);
      errors++;
    end
  endtask

  initial begin
    for (int a = 0; a < ANTENNAS; a++) begin
      first_d1[a] = 1'b0;
      first_d2[a] = 1'b0;
      abort_request[a] = 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        stream_on[a][c] = 1'b0;
        open_symbol[a][c] = 1'b0;
      end
    end

    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (100) @(posedge core_clk);
    twiddle_ready <= 1'b1;

    // Sustained workload: eight aligned 4,096-point symbols
    $display("run 1: one carrier, 4,096 points, L1 always ready");
    measure = 1'b1;
    start_streams(2, 352, 0);
    while (batch_count < ANTENNAS) begin
      @(posedge core_clk);
    end
    $display("  eight symbols entered in %0d cycles, largest gap between symbols %0d", batch_last_cycle - batch_first_cycle + 1, worst_gap);
    if (batch_last_cycle - batch_first_cycle + 1 > THROUGHPUT_LIMIT || worst_gap != 0) begin
      $display("ERROR: throughput figure missed");
      errors++;
    end
    measure = 1'b0;
    wait_delivered(200000);
    $display("  %0d symbols in, %0d drops, %0d stall cycles, %0d errors", symbols_in, drops, stall_cycles, errors);

    // Layout change while symbols wait, with back-pressure and one abort
    $display("run 2: two carriers of 2,048 and 1,024 points, random back-pressure");
    ready_mode = 2;
    start_streams(1, 40, 40);
    while (!streams_done()) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    two_carriers <= 1'b1;
    size_c0 <= SIZE_2048;
    size_c1 <= SIZE_1024;
    frame <= frame + 2'd1;
    @(posedge core_clk);
    start_streams(3, 144, 72);
    repeat (30000) @(posedge core_clk);
    abort_request[3] = 1'b1;
    repeat (20000) @(posedge core_clk);
    ready_mode = 1;
    wait_delivered(400000);
    $display("  %0d symbols in, %0d drops, %0d aborted, %0d stall cycles, %0d errors", symbols_in, drops, aborted, stall_cycles, errors);
    if (drops == 0 || stall_cycles == 0) begin
      $display("ERROR: back-pressure did not reach the rings");
      errors++;
    end

    // Back to one carrier once the rings are empty
    $display("run 3: one carrier, 1,024 points, L1 always ready");
    ready_mode = 0;
    two_carriers <= 1'b0;
    size_c0 <= SIZE_1024;
    frame <= frame + 2'd1;
    @(posedge core_clk);
    start_streams(9, 72, 0);
    repeat (5000) @(posedge core_clk);
    abort_request[5] = 1'b1;
    wait_delivered(400000);
    $display("  %0d symbols in, %0d drops, %0d aborted, %0d output transfers, %0d errors", symbols_in, drops, aborted, transfers, errors);
    if (aborted == 0) begin
      $display("ERROR: the abort met no symbol in progress");
      errors++;
    end

    for (int a = 0; a < ANTENNAS; a++) begin
      if (!ring_free[a]) begin
        $display("ERROR: ring %0d holds a slot after the runs", a);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS ofe_ring_tb");
    end else begin
      $display("FAIL ofe_ring_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
