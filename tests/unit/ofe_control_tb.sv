// Control units testbench

`timescale 1ns / 1ps

module ofe_control_tb;

  import ofe_pkg::*;

  logic        core_clk = 1'b0;
  logic        core_rst_n_pin = 1'b0;
  logic        core_rst_n_top;
  logic [7:0]  core_rst_n_part;

  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [31:0] cfg_data = '0;

  logic        two_carriers;
  logic [7:0]  antenna_enable;
  logic [1:0]  size_c0;
  logic [1:0]  size_c1;
  logic [8:0]  cp_normal_c0;
  logic [8:0]  cp_normal_c1;
  logic [6:0]  cp_extra_c0;
  logic [6:0]  cp_extra_c1;
  logic [5:0]  half_symbols_c0;
  logic [5:0]  half_symbols_c1;

  logic        phase_read;
  logic [4:0]  phase_read_address;
  logic [45:0] phase_read_data;
  logic [1:0]  phase_pop;
  logic [4:0]  phase_count_c0;
  logic [4:0]  phase_count_c1;

  logic [7:0]  align_holding = '0;
  logic [7:0]  align_ready;
  logic [7:0]  aligned = '0;
  logic [7:0]  lost = '0;
  logic [7:0]  drop = '0;
  logic        align_tick;
  logic        align_frame_start;
  logic [7:0]  align_release;
  logic [1:0]  frame;
  logic [15:0] sym_phase_c0;
  logic [15:0] sym_phase_c1;
  logic        sym_marked_c0;
  logic        sym_marked_c1;
  logic        left_out;
  logic [1:0]  underflow;
  logic        slip;

  logic [7:0]  cfg_aligned;
  logic [7:0]  cfg_flags;
  logic [15:0] cfg_drop_count;

  ofe_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .core_rst_n_pin  (core_rst_n_pin),
    .core_rst_n_top  (core_rst_n_top),
    .core_rst_n_part (core_rst_n_part)
  );

  ofe_cfg_decoder u_cfg_decoder (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_top),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_data           (cfg_data),
    .frame_start        (align_frame_start),
    .two_carriers       (two_carriers),
    .antenna_enable     (antenna_enable),
    .size_c0            (size_c0),
    .size_c1            (size_c1),
    .cp_normal_c0       (cp_normal_c0),
    .cp_normal_c1       (cp_normal_c1),
    .cp_extra_c0        (cp_extra_c0),
    .cp_extra_c1        (cp_extra_c1),
    .half_symbols_c0    (half_symbols_c0),
    .half_symbols_c1    (half_symbols_c1),
    .phase_read         (phase_read),
    .phase_read_address (phase_read_address),
    .phase_read_data    (phase_read_data),
    .phase_pop          (phase_pop),
    .phase_count_c0     (phase_count_c0),
    .phase_count_c1     (phase_count_c1),
    .aligned            (aligned),
    .lost               (lost),
    .left_out           (left_out),
    .underflow          (underflow),
    .slip               (slip),
    .drop               (drop),
    .cfg_aligned        (cfg_aligned),
    .cfg_flags          (cfg_flags),
    .cfg_drop_count     (cfg_drop_count)
  );

  ofe_symbol_ctrl u_symbol_ctrl (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_top),
    .two_carriers       (two_carriers),
    .antenna_enable     (antenna_enable),
    .size_c0            (size_c0),
    .size_c1            (size_c1),
    .cp_normal_c0       (cp_normal_c0),
    .cp_normal_c1       (cp_normal_c1),
    .cp_extra_c0        (cp_extra_c0),
    .cp_extra_c1        (cp_extra_c1),
    .half_symbols_c0    (half_symbols_c0),
    .half_symbols_c1    (half_symbols_c1),
    .align_holding      (align_holding),
    .align_ready        (align_ready),
    .align_deep         (8'h00),
    .aligned            (aligned),
    .align_tick         (align_tick),
    .align_frame_start  (align_frame_start),
    .align_release      (align_release),
    .frame              (frame),
    .sym_phase_c0       (sym_phase_c0),
    .sym_phase_c1       (sym_phase_c1),
    .sym_marked_c0      (sym_marked_c0),
    .sym_marked_c1      (sym_marked_c1),
    .phase_read         (phase_read),
    .phase_read_address (phase_read_address),
    .phase_read_data    (phase_read_data),
    .phase_pop          (phase_pop),
    .phase_count_c0     (phase_count_c0),
    .phase_count_c1     (phase_count_c1),
    .left_out           (left_out),
    .underflow          (underflow),
    .slip               (slip)
  );

  always #0.5 core_clk = ~core_clk;

  // Count cycles and failures
  int cycle = 0;
  int failures = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  ok    %s", what);
    end else begin
      $display("  FAIL  %s (cycle %0d)", what, cycle);
      failures++;
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Send one configuration word
  task automatic send(input logic [31:0] word);
    cfg_valid = 1'b1;
    cfg_data = word;
    step();
    cfg_valid = 1'b0;
    cfg_data = '0;
  endtask

  function automatic logic [31:0] phase_word(input int carrier, input int frame_number, input int symbol, input int phase);
    return {2'b11, 1'(carrier), 2'(frame_number), 11'(symbol), 16'(phase)};
  endfunction

  function automatic logic [31:0] numerology_word(input int carrier, input int size, input int cp_normal, input int cp_extra, input int half_symbols);
    return {4'd1, 1'(carrier), 2'(size), 9'(cp_normal), 7'(cp_extra), 6'(half_symbols), 3'd0};
  endfunction

  function automatic logic [31:0] layout_word(input int enable, input bit two);
    return {4'd2, 8'(enable), two, 19'd0};
  endfunction

  localparam logic [31:0] COMMIT = {4'd3, 28'd0};
  localparam logic [31:0] CLEAR = {4'd4, 28'd0};

  // Model the partitions' alignment ports
  int         marker_at [8];
  logic [7:0] ready_enable = '0;
  int         frame_start_cycle = -1;
  logic [7:0] align_release_seen = '0;
  int         left_out_pulses = 0;
  int         slip_pulses = 0;
  int         underflow_pulses [2] = '{0, 0};
  int         search_end [2] = '{0, 0};
  logic [16:0] symbol_phase_previous [2] = '{'0, '0};

  assign align_ready = align_holding & ready_enable;

  always @(negedge core_clk) begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      if (marker_at[antenna] == cycle) begin
        align_holding[antenna] = 1'b1;
      end
    end
    if (frame_start_cycle >= 0 && cycle == frame_start_cycle + 2) begin
      align_holding = '0;
      ready_enable = '0;
      aligned = align_release_seen;
    end
  end

  always @(negedge core_clk) begin
    if (align_frame_start) begin
      frame_start_cycle = cycle;
      align_release_seen = align_release;
    end
    if (left_out) left_out_pulses++;
    if (slip) slip_pulses++;
    if (underflow[0]) underflow_pulses[0]++;
    if (underflow[1]) underflow_pulses[1]++;
    if (underflow[0] || {sym_marked_c0, sym_phase_c0} != symbol_phase_previous[0]) search_end[0] = cycle;
    if (underflow[1] || {sym_marked_c1, sym_phase_c1} != symbol_phase_previous[1]) search_end[1] = cycle;
    symbol_phase_previous[0] = {sym_marked_c0, sym_phase_c0};
    symbol_phase_previous[1] = {sym_marked_c1, sym_phase_c1};
  end

  // Check settings and phases over a frame
  typedef struct {
    int  carrier;
    int  start;
    int  prefix;
    int  phase;
    bit  marked;
    int  count;
  } symbol_check_t;

  task automatic check_symbol(input int frame_first, input int period, input symbol_check_t expected, input string name);
    int   start_cycle;
    int   useful_cycle;
    logic [15:0] phase_seen;
    logic        marked_seen;
    bit   changed = 1'b0;

    start_cycle = frame_first + 10 * expected.start;
    useful_cycle = frame_first + 10 * (expected.start + period * expected.prefix);

    while (cycle < start_cycle + 64) step();
    phase_seen = expected.carrier == 0 ? sym_phase_c0 : sym_phase_c1;
    marked_seen = expected.carrier == 0 ? sym_marked_c0 : sym_marked_c1;
    check(phase_seen == 16'(expected.phase) && marked_seen == expected.marked,
          $sformatf("%s: phase %h marked %0d within 64 cycles of the prefix", name, phase_seen, marked_seen));
    check(search_end[expected.carrier] > start_cycle && search_end[expected.carrier] <= start_cycle + 64,
          $sformatf("%s: search ended %0d cycles after the prefix started", name, search_end[expected.carrier] - start_cycle));
    check((expected.carrier == 0 ? phase_count_c0 : phase_count_c1) == 5'(expected.count),
          $sformatf("%s: %0d entries left after the search", name, expected.count));

    while (cycle < useful_cycle) begin
      step();
      if ((expected.carrier == 0 ? sym_phase_c0 : sym_phase_c1) != phase_seen
          || (expected.carrier == 0 ? sym_marked_c0 : sym_marked_c1) != marked_seen) begin
        changed = 1'b1;
      end
    end
    check(!changed, $sformatf("%s: phase held to the first useful sample", name));
  endtask

  initial begin
    int rise_cycle;
    int opened;
    int tick_cycle;
    int underflow_before;
    symbol_check_t expected;
    logic [31:0] bad_words [10];

    for (int antenna = 0; antenna < 8; antenna++) begin
      marker_at[antenna] = -1;
    end

    // Hold the pin reset
    $display("-- reset");
    step(64);
    check(!cfg_ready && core_rst_n_part == '0 && !core_rst_n_top, "cfg_ready and every reset output low in reset");
    core_rst_n_pin = 1'b1;
    rise_cycle = cycle;
    while (core_rst_n_top !== 1'b1) step();
    check(core_rst_n_part == '1, "partitions leave reset with the top");
    while (cfg_ready !== 1'b1) step();
    check(cycle - rise_cycle <= 6, $sformatf("cfg_ready %0d cycles after the pin", cycle - rise_cycle));
    check(!two_carriers && antenna_enable == 8'hff && size_c0 == SIZE_4096 && size_c1 == SIZE_2048
          && cp_normal_c0 == 9'd288 && cp_normal_c1 == 9'd144 && cp_extra_c0 == 7'd64 && cp_extra_c1 == 7'd32
          && half_symbols_c0 == 6'd14 && half_symbols_c1 == 6'd14, "settings after reset");
    check(frame == 2'd3 && cfg_flags == '0 && cfg_drop_count == '0, "frame 3, flags and count clear");

    // Reject bad words one by one
    $display("-- bad words");
    bad_words[0] = 32'h0000_0000;
    bad_words[1] = 32'h5000_0000;
    bad_words[2] = 32'hb000_0000;
    bad_words[3] = numerology_word(0, 3, 288, 64, 14);
    bad_words[4] = numerology_word(0, 0, 7, 64, 14);
    bad_words[5] = numerology_word(0, 0, 288, 64, 0);
    bad_words[6] = numerology_word(0, 0, 288, 64, 14) | 32'h1;
    bad_words[7] = layout_word(8'hff, 1'b0) | 32'h100;
    bad_words[8] = COMMIT | 32'h10;
    bad_words[9] = CLEAR | 32'h0800_0000;
    foreach (bad_words[index]) begin
      send(bad_words[index]);
      step(2);
      check(cfg_flags == 8'h01, $sformatf("word %h sets flag 0 only", bad_words[index]));
      send(CLEAR);
      step(2);
    end
    check(cfg_flags == '0, "clear status");

    // Count drops and other events
    $display("-- events");
    drop = 8'h13;
    step();
    drop = '0;
    step(2);
    check(cfg_drop_count == 16'd3 && cfg_flags == 8'h10, "three drops in one cycle");
    drop = 8'hff;
    step(8192);
    drop = '0;
    step(2);
    check(cfg_drop_count == 16'hffff, "drop count saturates");
    lost = 8'h04;
    step();
    lost = '0;
    step(2);
    check(cfg_flags == 8'h30, "lost alignment sets flag 5");
    send(CLEAR);
    step(2);
    check(cfg_flags == '0 && cfg_drop_count == '0, "clear status");

    // Reject two carriers with a 4,096-point carrier
    $display("-- commits");
    send(layout_word(8'hff, 1'b1));
    send(COMMIT);
    step(2);
    check(cfg_flags == 8'h40, "rejected commit sets flag 6");
    send(CLEAR);
    send(numerology_word(0, 0, 8, 4, 2));
    send(layout_word(8'hff, 1'b0));
    send(numerology_word(1, 0, 8, 0, 1));

    // Fill the carrier 1 queue with stale entries
    $display("-- queue full");
    for (int index = 0; index < 17; index++) begin
      send(phase_word(1, 3, index, 16'h0100 + index));
    end
    step(2);
    check(phase_count_c1 == 5'd16 && cfg_flags[1], "17th entry dropped, flag 1");

    // Queue carrier 0 entries for frame 0
    send(phase_word(0, 2, 100, 16'h2222));
    send(phase_word(0, 3, 5, 16'h3333));
    send(phase_word(0, 0, 0, 16'ha000));
    step(2);
    check(phase_count_c0 == 5'd3, "three carrier 0 entries queued");

    // Open the window with a late antenna and one on the limit
    $display("-- first window");
    opened = cycle + 20;
    marker_at = '{opened, opened + 30, opened + 60, opened + 90, opened + 120, opened + 150, opened + WINDOW_CYCLES, opened + WINDOW_CYCLES + 1};
    while (cycle < opened + WINDOW_CYCLES + 2) step();
    check(!align_frame_start, "no frame start before the participants are ready");
    while (!align_tick) step();
    tick_cycle = cycle;
    ready_enable = 8'hff;

    // Commit in the cycle before the frame start
    step(9);
    check(two_carriers == 1'b0 && cp_normal_c0 == 9'd288, "settings unchanged before the frame start");
    send(COMMIT);
    check(align_frame_start && cycle == tick_cycle + 10, "frame start on the first tick with every participant ready");
    check(align_release == 8'h7f, $sformatf("release %h, antenna 7 left out", align_release));
    check(size_c0 == SIZE_4096, "settings unchanged in the frame start cycle");
    step();
    check(size_c0 == SIZE_1024 && cp_normal_c0 == 9'd8 && cp_extra_c0 == 7'd4 && half_symbols_c0 == 6'd2,
          "commit taken the cycle before applies in the cycle after the frame start");
    check(frame == 2'd0, "first frame is 0");
    step(4);
    check(left_out_pulses == 1 && cfg_flags[5], "left_out pulse and flag 5");
    check(cfg_aligned == 8'h7f, "cfg_aligned shows the released antennas");

    // Follow carrier 0 through frame 0
    $display("-- phase search, frame 0");
    expected = '{carrier: 0, start: 0, prefix: 12, phase: 16'ha000, marked: 0, count: 0};
    check_symbol(frame_start_cycle, 1, expected, "stale d=2, stale d=3, match");

    underflow_before = underflow_pulses[0];
    expected = '{carrier: 0, start: 1036, prefix: 8, phase: 0, marked: 1, count: 0};
    check_symbol(frame_start_cycle, 1, expected, "empty queue");
    check(underflow_pulses[0] == underflow_before + 1 && cfg_flags[2], "underflow of carrier 0, flag 2");

    // Write the entry for symbol 1 late
    send(phase_word(0, 0, 1, 16'hb000));
    send(phase_word(0, 0, 2, 16'hc000));
    send(phase_word(0, 0, 4, 16'he000));
    send(phase_word(0, 1, 0, 16'hd000));

    expected = '{carrier: 0, start: 2068, prefix: 12, phase: 16'hc000, marked: 0, count: 2};
    check_symbol(frame_start_cycle, 1, expected, "late entry popped as stale, next symbol matched");
    expected = '{carrier: 0, start: 3104, prefix: 8, phase: 0, marked: 1, count: 2};
    check_symbol(frame_start_cycle, 1, expected, "future entry, same frame");
    expected = '{carrier: 0, start: 4136, prefix: 12, phase: 16'he000, marked: 0, count: 1};
    check_symbol(frame_start_cycle, 1, expected, "match after a future entry");

    // Stage two carriers for frame 1
    send(numerology_word(0, 0, 8, 4, 2));
    send(layout_word(8'hff, 1'b1));
    send(COMMIT);
    send(numerology_word(0, 0, 300, 4, 2));
    step(2);
    check(cfg_flags[6] == 1'b0, "commit of two 1,024-point carriers accepted");

    // Slip antenna 3 by one tick, antenna 7 joins
    $display("-- second window");
    opened = frame_start_cycle + 10 * 4300 + 3;
    marker_at = '{opened, opened, opened, opened + 10, opened, opened, opened, opened + 50};
    while (cycle < opened + 52) step();
    check(slip_pulses == 1 && cfg_flags[7], "slip pulse and flag 7");
    while (!align_tick) step();
    tick_cycle = cycle;
    ready_enable = 8'hff;
    step(10);
    check(align_frame_start && align_release == 8'hff, "frame start releases all eight antennas");

    // Commit in the frame start cycle
    send(COMMIT);
    check(two_carriers && cp_normal_c0 == 9'd8 && cp_normal_c1 == 9'd8 && frame == 2'd1,
          "earlier commit applied, staged write after it and commit in the frame start cycle wait");
    check(left_out_pulses == 1, "nobody left out");

    // Follow both carriers through frame 1
    $display("-- phase search, frame 1");
    fork
      begin
        symbol_check_t expected_c0;
        expected_c0 = '{carrier: 0, start: 0, prefix: 12, phase: 16'hd000, marked: 0, count: 0};
        check_symbol(frame_start_cycle, 2, expected_c0, "carrier 0 match from the next frame's entry");
        expected_c0 = '{carrier: 0, start: 2 * 1036, prefix: 8, phase: 0, marked: 1, count: 0};
        check_symbol(frame_start_cycle, 2, expected_c0, "carrier 0 symbol 1 on its own timing");
      end
      begin
        symbol_check_t expected_c1;
        expected_c1 = '{carrier: 1, start: 1, prefix: 8, phase: 0, marked: 1, count: 0};
        check_symbol(frame_start_cycle, 2, expected_c1, "carrier 1 pops 16 stale entries within 64 cycles");
        check(cfg_flags[3], "flag 3");
        expected_c1 = '{carrier: 1, start: 2 * 1032 + 1, prefix: 8, phase: 0, marked: 1, count: 0};
        check_symbol(frame_start_cycle, 2, expected_c1, "carrier 1 symbol 1 on its own timing");
      end
    join

    if (failures == 0) begin
      $display("PASS ofe_control_tb");
    end else begin
      $display("FAIL ofe_control_tb, %0d checks failed", failures);
    end
    $finish;
  end


endmodule
