// Frame alignment testbench of ofe_top

module ofe_align_tb;

  import ofe_pkg::*;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 406.9;
  localparam realtime LANE_PERIOD = 8138.0;
  // Lane edges sit this far from the core edges, so no two ever coincide
  localparam realtime LANE_ORIGIN = 300.0;

  localparam int TOLERANCE = DESKEW_DEPTH - 8;

  // one 1,024-point carrier, two symbols per frame, long CP on symbol 0
  localparam int CP_NORMAL = 72;
  // Symbol 0's prefix is set to the shortest that a commit accepts for the
  // latency trim at this depth, and to 80 samples where that limit is lower.
  localparam int SHORTEST_PREFIX = 2 * (DESKEW_DEPTH - 6) + 8;
  localparam int CP_EXTRA = SHORTEST_PREFIX >= 80 ? SHORTEST_PREFIX - CP_NORMAL : 8;
  localparam int HALF_SYMBOLS = 2;
  localparam int POINTS = 1024;
  localparam int SYMBOLS = 2;
  localparam int SYMBOL0_LENGTH = CP_NORMAL + CP_EXTRA + POINTS;
  localparam int FRAME_LENGTH = SYMBOL0_LENGTH + CP_NORMAL + POINTS;

  // lane cycle of the reference lane's frame-0 marker
  localparam int BASE = 200;
  localparam int MAX_FRAMES = 16;
  localparam int NEVER = 1 << 30;

  localparam logic [31:0] NUMEROLOGY = (32'd1 << 28) | (32'(CP_NORMAL) << 16) | (32'(CP_EXTRA) << 9)
                                     | (32'(HALF_SYMBOLS) << 3);
  localparam logic [31:0] COMMIT = 32'd3 << 28;
  localparam logic [31:0] CLEAR = 32'd4 << 28;

  localparam int DONT_CARE = 0;
  localparam int REQUIRED = 1;
  localparam int FORBIDDEN = 2;

  // design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [7:0] lane_clk = '0;
  logic [7:0] lane_rst_n = '0;
  logic [7:0] lane_valid = '0;
  logic [7:0] lane_carrier = '0;
  logic [7:0] lane_marker = '0;
  logic [31:0] lane_iq [8];
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_iq;
  logic [11:0] out_index;
  logic [2:0] out_antenna;
  logic out_carrier;
  logic [10:0] out_symbol;
  logic [1:0] out_frame;
  logic out_first;
  logic out_last;
  logic out_marked;
  logic cfg_valid = 1'b0;
  logic cfg_ready;
  logic [31:0] cfg_data = '0;
  logic [7:0] cfg_aligned;
  logic [7:0] cfg_flags;
  logic [15:0] cfg_drop_count;
  logic [23:0] scan_out;

  ofe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_iq(lane_iq[0]),
    .lane0_carrier(lane_carrier[0]),
    .lane0_marker(lane_marker[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_iq(lane_iq[1]),
    .lane1_carrier(lane_carrier[1]),
    .lane1_marker(lane_marker[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_iq(lane_iq[2]),
    .lane2_carrier(lane_carrier[2]),
    .lane2_marker(lane_marker[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_iq(lane_iq[3]),
    .lane3_carrier(lane_carrier[3]),
    .lane3_marker(lane_marker[3]),
    .lane4_clk(lane_clk[4]),
    .lane4_rst_n(lane_rst_n[4]),
    .lane4_valid(lane_valid[4]),
    .lane4_iq(lane_iq[4]),
    .lane4_carrier(lane_carrier[4]),
    .lane4_marker(lane_marker[4]),
    .lane5_clk(lane_clk[5]),
    .lane5_rst_n(lane_rst_n[5]),
    .lane5_valid(lane_valid[5]),
    .lane5_iq(lane_iq[5]),
    .lane5_carrier(lane_carrier[5]),
    .lane5_marker(lane_marker[5]),
    .lane6_clk(lane_clk[6]),
    .lane6_rst_n(lane_rst_n[6]),
    .lane6_valid(lane_valid[6]),
    .lane6_iq(lane_iq[6]),
    .lane6_carrier(lane_carrier[6]),
    .lane6_marker(lane_marker[6]),
    .lane7_clk(lane_clk[7]),
    .lane7_rst_n(lane_rst_n[7]),
    .lane7_valid(lane_valid[7]),
    .lane7_iq(lane_iq[7]),
    .lane7_carrier(lane_carrier[7]),
    .lane7_marker(lane_marker[7]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_iq(out_iq),
    .out_index(out_index),
    .out_antenna(out_antenna),
    .out_carrier(out_carrier),
    .out_symbol(out_symbol),
    .out_frame(out_frame),
    .out_first(out_first),
    .out_last(out_last),
    .out_marked(out_marked),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .cfg_aligned(cfg_aligned),
    .cfg_flags(cfg_flags),
    .cfg_drop_count(cfg_drop_count),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // test set-up
  string test_name;
  int lead;
  int short_prefix;
  int seed;
  int judged_frames;
  string spread_kind;
  int spread;

  // A returning lane is reset in its reset frame and comes back with its
  // markers back_tenths tenths of a lane cycle after the tolerance, counted
  // from lane 0.
  bit back_given [8];
  int back_tenths [8];
  int reset_frame [8];

  // Lane n sends stream position k - delay on lane cycle k, with markers at
  // multiples of FRAME_LENGTH. From gap_start on it pauses for gap_length
  // cycles and then resumes where it stopped.
  real phase [8];
  int delay [8];
  int gap_start [8];
  int gap_length [8];
  int reset_start [8];
  int reset_end [8];

  // run state
  longint cycle = 0;
  int checks_planned = 0;
  int checks_run = 0;
  int checks_failed = 0;
  int expect_table [8][MAX_FRAMES][SYMBOLS];
  int seen [8][MAX_FRAMES][SYMBOLS];
  longint symbol_end [8][MAX_FRAMES][SYMBOLS];
  int outstanding = 0;
  int unexpected = 0;
  int malformed = 0;
  int marked_symbols = 0;
  int symbols_out = 0;
  logic [31:0] digest;
  logic [31:0] reference_digest [SYMBOLS][2];
  bit reference_known [SYMBOLS][2];
  int digests_compared = 0;
  int digest_mismatches = 0;
  longint end_min = NEVER;
  longint end_max = NEVER;

  bit in_symbol = 1'b0;
  int symbol_step = 0;
  int symbol_antenna = 0;
  int symbol_frame = 0;
  int symbol_number = 0;
  logic [16:0] symbol_header;
  bit symbol_marked;

  logic [31:0] word_queue [$];
  longint word_time [$];
  logic [31:0] offered_word = '0;
  bit offering = 1'b0;
  bit offered_ready = 1'b0;

  // continuous monitors
  bit watch_aligned = 1'b0;
  logic [7:0] watch_mask = '0;
  longint watch_from = 0;
  longint aligned_break = -1;
  logic [7:0] aligned_break_value;
  longint drop_cycle = -1;
  logic [15:0] drop_value;
  logic [7:0] aligned_previous = '0;
  logic [7:0] flags_previous = '0;
  longint first_start = -1;
  logic [7:0] first_release;
  longint hold_rise [8];
  logic [7:0] holding_previous = '0;
  longint back_from [8];
  longint back_break [8];
  longint absent_from [8];
  longint absent_break [8];
  longint lost_from = NEVER;
  longint lost_rise = -1;
  int entries_peak [8];

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int i = 0; i < width; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // Every lane carries the same samples in every frame and every frame uses
  // the same phases, so each symbol number has one expected output.
  function automatic logic [31:0] sample_value(input int offset);
    return (32'(offset) * 32'h9e3779b1) ^ 32'h6b43a9b5;
  endfunction

  function automatic logic [31:0] phase_word(input int frame, input int symbol);
    return (32'd3 << 30) | (32'(frame & 3) << 27) | (32'(symbol) << 16) | 32'((symbol * 20011 + 4242) & 16'hffff);
  endfunction

  // core cycle of the reference lane's marker of a frame
  function automatic longint marker_cycle(input int frame);
    return 10 * longint'(BASE + frame * FRAME_LENGTH + 1);
  endfunction

  function automatic longint lane_cycles(input int count);
    return 10 * longint'(count);
  endfunction

  task automatic judge(input string name, input bit ok, input string figures);
    checks_run++;
    if (ok) begin
      $display("PASS %s: %s", name, figures);
    end else begin
      checks_failed++;
      $display("FAIL %s: %s", name, figures);
    end
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // keep the words in time order
  task automatic send(input longint when, input logic [31:0] word);
    int index;
    index = word_time.size();
    while (index > 0 && word_time[index - 1] > when) begin
      index--;
    end
    word_time.insert(index, when);
    word_queue.insert(index, word);
  endtask

  task automatic expect_frames(input int antenna, input int first, input int last, input int kind);
    for (int f = first; f <= last; f++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        expect_table[antenna][f][j] = kind;
      end
    end
  endtask

  function automatic string flag_text(input logic [7:0] flags);
    return $sformatf("cfg_flags %02h (flag 4 %0d, flag 5 %0d)", flags, flags[4], flags[5]);
  endfunction

  // place a lane's frame-0 marker, in twentieths of a lane cycle
  function automatic void arrive(input int n, input int position);
    delay[n] = position / 20;
    phase[n] = 0.05 * real'(position % 20);
  endfunction

  function automatic int arrival(input int n);
    return 20 * delay[n] + $rtoi(phase[n] * 20.0 + 0.5);
  endfunction

  // read the test

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "rejoin";
    end
    if (!$value$plusargs("lead=%d", lead)) begin
      lead = test_name == "bringup" ? 9 : 7;
    end
    if (!$value$plusargs("prefix=%d", short_prefix)) begin
      short_prefix = 12;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    if (!$value$plusargs("spread=%s", spread_kind)) begin
      spread_kind = "wide";
    end
    back_given = '{default: 1'b0};
    back_tenths = '{default: 0};
    if ($value$plusargs("back=%d", back_tenths[7])) begin
      back_given[7] = 1'b1;
    end
    if ($value$plusargs("back6=%d", back_tenths[6])) begin
      back_given[6] = 1'b1;
    end

    for (int n = 0; n < 8; n++) begin
      phase[n] = 0.0;
      delay[n] = BASE;
      gap_start[n] = NEVER;
      gap_length[n] = 0;
      reset_start[n] = NEVER;
      reset_end[n] = NEVER;
      lane_iq[n] = '0;
      hold_rise[n] = -1;
      reset_frame[n] = NEVER;
      back_from[n] = NEVER;
      back_break[n] = -1;
      absent_from[n] = NEVER;
      absent_break[n] = -1;
      entries_peak[n] = 0;
    end
    foreach (expect_table[n, f, j]) begin
      expect_table[n][f][j] = DONT_CARE;
      seen[n][f][j] = 0;
      symbol_end[n][f][j] = 0;
    end
    foreach (reference_known[j, m]) begin
      reference_known[j][m] = 1'b0;
    end

    // set up the lanes
    case (test_name)
      "rejoin", "bringup", "short_prefix": begin
        // Lane 0 leads the latest of lanes 1 to 7 by exactly the lead, so no
        // pair of lanes is further apart than the lead.
        for (int n = 1; n < 8; n++) begin
          phase[n] = 0.1 * real'(n - 1);
        end
        phase[0] = phase[7];
        delay[0] = BASE - lead;
        if (test_name != "bringup") begin
          reset_start[0] = delay[0] + FRAME_LENGTH - 10;
          reset_end[0] = reset_start[0] + 20;
        end else begin
          reset_start[0] = 0;
          reset_end[0] = BASE + TOLERANCE + 20;
        end
        judged_frames = 4;
      end
      "return": begin
        phase = '{0.0, 0.05, 0.10, 0.15, 0.20, 0.25, 0.60, 0.87};
        reset_start[6] = BASE + FRAME_LENGTH + 400;
        reset_end[6] = reset_start[6] + 6;
        gap_start[6] = reset_start[6];
        gap_length[6] = TOLERANCE + 2;
        reset_start[7] = BASE + 3 * FRAME_LENGTH + 400;
        reset_end[7] = reset_start[7] + 6;
        gap_start[7] = reset_start[7];
        gap_length[7] = TOLERANCE + 4;
        judged_frames = 6;
      end
      "late_lanes": begin
        // Lane 1 trails lane 0 by the tolerance less up to a quarter cycle,
        // lanes 2 and 3 lie between them, and lanes 4 to 7 trail lane 1 by 3
        // to 4 lane cycles. Positions are in twentieths of a lane cycle, which
        // keeps every lane edge clear of the core edges.
        arrive(0, 20 * (BASE - TOLERANCE) + (7 * seed) % 20);
        arrive(1, arrival(0) + 20 * TOLERANCE - seed % 6);
        arrive(2, arrival(0) + 20 * TOLERANCE / 3 + (3 * seed) % 20);
        arrive(3, arrival(0) + 40 * TOLERANCE / 3 + (11 * seed) % 20);
        for (int n = 4; n < 8; n++) begin
          arrive(n, arrival(1) + 60 + 5 * (n - 4) + (3 * seed) % 5);
        end
        judged_frames = 4;
      end
      "lone_lead": begin
        // Lane 0 leads every other lane by 1 to 1.5 lane cycles beyond the
        // tolerance
        arrive(0, 20 * (BASE - TOLERANCE - 1) + (7 * seed) % 20);
        for (int n = 1; n < 8; n++) begin
          arrive(n, arrival(0) + 20 * (TOLERANCE + 1) + (7 * seed + 3 * n) % 11);
        end
        judged_frames = 4;
      end
      "late_rejoin": begin
        // Lane 1 trails lane 0 by the spread, and lanes 2 to 6 sit up to 0.75
        // lane cycle ahead of lane 1. Positions are in twentieths of a lane
        // cycle.
        spread = spread_kind == "narrow" ? 40 : 20 * TOLERANCE - 10;
        arrive(0, 20 * (BASE - TOLERANCE - 4) + 3);
        for (int n = 1; n < 7; n++) begin
          arrive(n, arrival(0) + spread - 3 * (n - 1));
        end
        arrive(7, arrival(0) + spread - 7);

        // Start each returning lane up to one lane cycle ahead of lane 1, so
        // that a whole number of lane cycles of gap after its reset brings it
        // to its return position.
        for (int n = 6; n < 8; n++) begin
          int back;
          int gap;
          if (!back_given[n]) begin
            continue;
          end
          back = 20 * TOLERANCE + 2 * back_tenths[n];
          gap = back > spread ? (back - spread + 19) / 20 : 0;
          arrive(n, arrival(0) + back - 20 * gap);
          reset_frame[n] = n == 7 && back_given[6] ? 2 : 1;
          reset_start[n] = delay[n] + reset_frame[n] * FRAME_LENGTH + 400;
          reset_end[n] = reset_start[n] + 6;
          gap_start[n] = reset_start[n];
          gap_length[n] = gap;
        end
        judged_frames = 6;
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("ALIGN FAIL %s", test_name);
        $finish;
      end
    endcase

    $display("test %s: DESKEW_DEPTH %0d, tolerance %0d lane cycles, frames of %0d lane cycles, %0d judged", test_name,
             DESKEW_DEPTH, TOLERANCE, FRAME_LENGTH, judged_frames);
    $display("numerology: normal CP %0d, long CP extra %0d, symbol 0 prefix %0d, seed %0d", CP_NORMAL, CP_EXTRA,
             CP_NORMAL + CP_EXTRA, seed);
    for (int n = 0; n < 8; n++) begin
      $display("lane %0d: marker %0.2f lane cycles after lane 0 before any gap, phase %0.2f", n,
               real'(delay[n] - delay[0]) + phase[n] - phase[0], phase[n]);
    end
    for (int n = 0; n < 8; n++) begin
      if (reset_frame[n] != NEVER) begin
        $display("lane %0d: reset in frame %0d, back %0.2f lane cycles after lane 0 (tolerance %s %0.1f) after a gap of %0d",
                 n, reset_frame[n], real'(delay[n] + gap_length[n] - delay[0]) + phase[n] - phase[0],
                 back_tenths[n] < 0 ? "-" : "+", 0.1 * real'(back_tenths[n] < 0 ? -back_tenths[n] : back_tenths[n]),
                 gap_length[n]);
      end
    end

    fork
      run_core_clock();
      run_test();
    join_none
    for (int n = 0; n < 8; n++) begin
      fork
        automatic int lane = n;
        run_lane(lane);
      join_none
    end
  end

  // clocks and lanes

  task automatic run_core_clock();
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_lane(input int n);
    int k;
    int position;
    int offset;
    int frame;
    bit paused;

    #(LANE_ORIGIN + phase[n] * LANE_PERIOD);
    for (k = 0; ; k++) begin
      lane_clk[n] = 1'b1;
      #(LANE_PERIOD / 4);

      // drive this cycle's sample
      paused = k >= gap_start[n] && k < gap_start[n] + gap_length[n];
      position = k < gap_start[n] ? k - delay[n] : k - delay[n] - gap_length[n];
      if (k < 12 || paused) begin
        lane_valid[n] = 1'b0;
        lane_marker[n] = 1'b0;
      end else begin
        lane_valid[n] = 1'b1;
        offset = position >= 0 ? position % FRAME_LENGTH : 1;
        frame = position >= 0 ? position / FRAME_LENGTH : -1;
        lane_marker[n] = position >= 0 && offset == 0;
        lane_iq[n] = position >= 0 ? sample_value(offset) : sample_value(position - n * 7919) ^ 32'hffff0000;
        if (frame >= 0 && frame < MAX_FRAMES) begin
          if (offset == SYMBOL0_LENGTH - 1) begin
            symbol_end[n][frame][0] = cycle;
          end else if (offset == FRAME_LENGTH - 1) begin
            symbol_end[n][frame][1] = cycle;
          end
        end
      end
      #(LANE_PERIOD / 4);
      lane_clk[n] = 1'b0;

      // move the lane reset on the falling edge
      if (k == 8 && reset_start[n] != 0) begin
        lane_rst_n[n] = 1'b1;
      end
      if (k == reset_start[n]) begin
        lane_rst_n[n] = 1'b0;
        $display("cycle %0d: lane%0d_rst_n low", cycle, n);
      end
      if (k == reset_end[n]) begin
        lane_rst_n[n] = 1'b1;
        $display("cycle %0d: lane%0d_rst_n high", cycle, n);
      end
      #(LANE_PERIOD / 2);
    end
  endtask

  // core side: resets, configuration words and monitors, all on the
  // falling edge, where every registered output is settled

  always @(posedge core_clk) begin
    cycle++;
  end

  always @(negedge core_clk) begin
    if (cycle == 100) begin
      core_rst_n <= 1'b1;
    end

    // hand over configuration words
    if (offering && offered_ready) begin
      offering = 1'b0;
    end
    if (!offering && word_queue.size() != 0 && cycle >= word_time[0]) begin
      offered_word = word_queue.pop_front();
      void'(word_time.pop_front());
      offering = 1'b1;
    end
    cfg_valid <= offering;
    cfg_data <= offering ? offered_word : '0;
    offered_ready = cfg_ready && core_rst_n;

    if (core_rst_n && cycle > 110) begin
      watch_status();
      if (out_valid && out_ready) begin
        take_transfer();
      end
    end
  end

  task automatic watch_status();
    if (cfg_aligned != aligned_previous) begin
      $display("cycle %0d: cfg_aligned %02h -> %02h", cycle, aligned_previous, cfg_aligned);
    end
    if (cfg_flags != flags_previous) begin
      $display("cycle %0d: cfg_flags %02h -> %02h", cycle, flags_previous, cfg_flags);
    end
    aligned_previous = cfg_aligned;
    flags_previous = cfg_flags;
    if (cfg_drop_count != 0 && drop_cycle < 0) begin
      drop_cycle = cycle;
      drop_value = cfg_drop_count;
      $display("cycle %0d: cfg_drop_count %0d", cycle, cfg_drop_count);
    end
    if (watch_aligned && cycle >= watch_from && aligned_break < 0
        && (cfg_aligned & watch_mask) != watch_mask) begin
      aligned_break = cycle;
      aligned_break_value = cfg_aligned;
    end
    for (int n = 0; n < 8; n++) begin
      if (cycle >= back_from[n] && back_break[n] < 0 && !cfg_aligned[n]) begin
        back_break[n] = cycle;
      end
      if (cycle >= absent_from[n] && absent_break[n] < 0 && cfg_aligned[n]) begin
        absent_break[n] = cycle;
        $display("cycle %0d: lane %0d shown aligned", cycle, n);
      end
    end
    if (cycle >= lost_from && lost_rise < 0 && cfg_flags[5]) begin
      lost_rise = cycle;
    end
    watch_first_start();
    watch_entries();
  endtask

  // Log the deskew fill at every frame start and keep each buffer's peak.
  // These are internal nets of ofe_top, used for the log only.
  function automatic int deskew_entries(input int n);
    case (n)
      0: return int'(dut.u_antenna0.u_deskew.count);
      1: return int'(dut.u_antenna1.u_deskew.count);
      2: return int'(dut.u_antenna2.u_deskew.count);
      3: return int'(dut.u_antenna3.u_deskew.count);
      4: return int'(dut.u_antenna4.u_deskew.count);
      5: return int'(dut.u_antenna5.u_deskew.count);
      6: return int'(dut.u_antenna6.u_deskew.count);
      default: return int'(dut.u_antenna7.u_deskew.count);
    endcase
  endfunction

  function automatic string entries_text();
    string text;
    text = "";
    for (int n = 0; n < 8; n++) begin
      text = {text, $sformatf(" %0d", deskew_entries(n))};
    end
    return text;
  endfunction

  task automatic watch_entries();
    if (test_name != "late_rejoin") begin
      return;
    end
    for (int n = 0; n < 8; n++) begin
      if (deskew_entries(n) > entries_peak[n]) begin
        entries_peak[n] = deskew_entries(n);
      end
    end
    if (dut.align_frame_start) begin
      $display("cycle %0d: frame start, align_release %02h, deskew entries of lanes 0 to 7:%s", cycle,
               dut.align_release, entries_text());
    end
  endtask

  // Follow the core's own frame start and holding flags around the first
  // alignment. These are internal nets of ofe_top, used for the log only.
  task automatic watch_first_start();
    if (first_start < 0 && dut.align_frame_start) begin
      first_start = cycle;
      first_release = dut.align_release;
      $display("cycle %0d: first align_frame_start, align_release %02h", cycle, first_release);
    end
    for (int n = 0; n < 8; n++) begin
      if (dut.align_holding[n] && !holding_previous[n] && hold_rise[n] < 0) begin
        hold_rise[n] = cycle;
        $display("cycle %0d: lane %0d holds its first marker", cycle, n);
      end
    end
    holding_previous = dut.align_holding;
  endtask

  // name the lanes left out that came to hold in the 4 cycles from the first
  // frame start
  function automatic string hazard_text();
    string text;
    text = "";
    for (int n = 0; n < 8; n++) begin
      if (!first_release[n] && hold_rise[n] >= first_start && hold_rise[n] < first_start + 4) begin
        text = {text, $sformatf(" lane %0d at +%0d", n, hold_rise[n] - first_start)};
      end
    end
    if (first_start < 0) begin
      return "no frame start";
    end
    return text == "" ? "no lane holds in the 4 cycles from the first frame start"
                      : {"holding in the 4 cycles from the first frame start:", text};
  endfunction

  // output symbols

  task automatic take_transfer();
    logic [16:0] header;

    header = {out_antenna, out_carrier, out_symbol, out_frame};
    if (!in_symbol) begin
      if (!out_first) begin
        malformed++;
        $display("cycle %0d: transfer of index %0d outside a symbol", cycle, out_index);
        return;
      end
      start_symbol();
    end else if (out_first) begin
      malformed++;
      $display("cycle %0d: out_first at transfer %0d of a symbol", cycle, symbol_step);
    end
    if (header != symbol_header) begin
      malformed++;
      $display("cycle %0d: framing changed inside a symbol", cycle);
    end
    if (int'(out_index) != bit_reverse(symbol_step, 10)) begin
      malformed++;
      $display("cycle %0d: out_index %0d at transfer %0d", cycle, out_index, symbol_step);
    end
    if (out_last != (symbol_step == POINTS - 1)) begin
      malformed++;
      $display("cycle %0d: out_last %0d at transfer %0d", cycle, out_last, symbol_step);
    end
    digest = (digest * 32'h01000193) ^ out_iq;
    symbol_step++;
    if (out_last || symbol_step == POINTS) begin
      in_symbol = 1'b0;
      compare_digest();
    end
  endtask

  // compare the symbol's values with the first symbol of its number
  task automatic compare_digest();
    int marked;

    if (symbol_frame < 0 || symbol_step != POINTS) begin
      return;
    end
    marked = int'(symbol_marked);
    if (!reference_known[symbol_number][marked]) begin
      reference_known[symbol_number][marked] = 1'b1;
      reference_digest[symbol_number][marked] = digest;
      return;
    end
    digests_compared++;
    if (digest != reference_digest[symbol_number][marked]) begin
      digest_mismatches++;
      $display("cycle %0d: antenna %0d frame %0d symbol %0d: values digest %08h, other symbols %0d %08h", cycle,
               symbol_antenna, symbol_frame, symbol_number, digest, symbol_number,
               reference_digest[symbol_number][marked]);
    end
  endtask

  // The frame of a symbol is the latest one of its number modulo 4 whose
  // symbol had fully arrived on that lane.
  task automatic start_symbol();
    int frame;

    in_symbol = 1'b1;
    symbol_step = 0;
    symbol_header = {out_antenna, out_carrier, out_symbol, out_frame};
    digest = 32'h811c9dc5;
    symbol_antenna = int'(out_antenna);
    symbol_number = int'(out_symbol);
    symbols_out++;
    symbol_marked = out_marked;
    if (out_marked) begin
      marked_symbols++;
    end
    frame = -1;
    if (out_carrier == 1'b0 && symbol_number < SYMBOLS) begin
      for (int f = 0; f < MAX_FRAMES; f++) begin
        if (f % 4 == int'(out_frame) && symbol_end[symbol_antenna][f][symbol_number] != 0
            && symbol_end[symbol_antenna][f][symbol_number] < cycle) begin
          frame = f;
        end
      end
    end
    symbol_frame = frame;
    if (frame < 0) begin
      unexpected++;
      $display("cycle %0d: unexpected symbol: antenna %0d carrier %0d frame %0d symbol %0d", cycle, out_antenna,
               out_carrier, out_frame, out_symbol);
      return;
    end
    seen[symbol_antenna][frame][symbol_number]++;
    if (seen[symbol_antenna][frame][symbol_number] > 1) begin
      unexpected++;
      $display("cycle %0d: antenna %0d frame %0d symbol %0d left twice", cycle, symbol_antenna, frame,
               symbol_number);
    end else if (expect_table[symbol_antenna][frame][symbol_number] == FORBIDDEN) begin
      unexpected++;
      $display("cycle %0d: antenna %0d frame %0d symbol %0d left, but the antenna takes no part in that frame", cycle,
               symbol_antenna, frame, symbol_number);
    end else if (expect_table[symbol_antenna][frame][symbol_number] == REQUIRED) begin
      outstanding--;
    end
  endtask

  function automatic string missing_list(input int first_antenna, input int last_antenna);
    string text;
    int count;
    text = "";
    count = 0;
    for (int n = first_antenna; n <= last_antenna; n++) begin
      for (int f = 0; f < MAX_FRAMES; f++) begin
        for (int j = 0; j < SYMBOLS; j++) begin
          if (expect_table[n][f][j] == REQUIRED && seen[n][f][j] == 0) begin
            count++;
            if (count <= 12) begin
              text = {text, $sformatf(" a%0d/f%0d/s%0d", n, f, j)};
            end
          end
        end
      end
    end
    if (count == 0) begin
      return "none missing";
    end
    if (count > 12) begin
      text = {text, " ..."};
    end
    return $sformatf("%0d missing:%s", count, text);
  endfunction

  function automatic int required_count(input int first_antenna, input int last_antenna);
    int count;
    count = 0;
    for (int n = first_antenna; n <= last_antenna; n++) begin
      for (int f = 0; f < MAX_FRAMES; f++) begin
        for (int j = 0; j < SYMBOLS; j++) begin
          count += int'(expect_table[n][f][j] == REQUIRED);
        end
      end
    end
    return count;
  endfunction

  function automatic bit all_seen(input int first_antenna, input int last_antenna);
    return missing_list(first_antenna, last_antenna) == "none missing";
  endfunction

  // test sequences

  task automatic run_test();
    // configure one 1,024-point carrier and the phases of frame 0
    send(150, NUMEROLOGY);
    send(152, COMMIT);
    send(160, phase_word(0, 0));
    send(161, phase_word(0, 1));

    // queue each frame's phases during the frame before
    for (int f = 1; f < MAX_FRAMES - 1; f++) begin
      send(marker_cycle(f - 1) + lane_cycles(600), phase_word(f, 0));
      send(marker_cycle(f - 1) + lane_cycles(600) + 1, phase_word(f, 1));
    end

    end_min = marker_cycle(judged_frames) + lane_cycles(400);
    end_max = marker_cycle(judged_frames) + 30000;
    fork
      run_watchdog();
    join_none

    case (test_name)
      "rejoin", "short_prefix": run_rejoin();
      "bringup": run_bringup();
      "late_lanes", "lone_lead": run_late();
      "late_rejoin": run_late_rejoin();
      default: run_return();
    endcase
  endtask

  task automatic plan_checks(input int count);
    checks_planned = count;
    $display("plan %s: %0d checks", test_name, count);
  endtask

  task automatic run_rejoin();
    bit short_commit;
    logic [31:0] short_numerology;

    short_commit = test_name == "short_prefix";
    plan_checks(short_commit ? 12 : 10);
    expect_frames(0, 0, 0, DONT_CARE);
    expect_table[0][0][0] = REQUIRED;
    expect_frames(0, 1, 1, FORBIDDEN);
    expect_frames(0, 2, judged_frames - 1, REQUIRED);
    for (int n = 1; n < 8; n++) begin
      expect_frames(n, 0, judged_frames - 1, REQUIRED);
    end
    outstanding = required_count(0, 7);

    wait_cycle(marker_cycle(0) + lane_cycles(300));
    judge("frame start 0 takes all eight", cfg_aligned == 8'hff,
          $sformatf("cycle %0d: cfg_aligned %02h, expected ff", cycle, cfg_aligned));
    send(marker_cycle(0) + lane_cycles(600), CLEAR);

    // Commit a prefix too short for the trim once the clear has passed, so
    // that flag 6 can only come from this commit. The lanes keep sending the
    // bench numerology.
    if (short_commit) begin
      judge("bench numerology accepted", !cfg_flags[6],
            $sformatf("cycle %0d: %s, prefix %0d, flag 6 expected 0", cycle, flag_text(cfg_flags),
                      CP_NORMAL + CP_EXTRA));
      short_numerology = (32'd1 << 28) | (32'd8 << 16) | (32'(short_prefix - 8) << 9) | (32'(HALF_SYMBOLS) << 3);
      send(marker_cycle(0) + lane_cycles(700), short_numerology);
      send(marker_cycle(0) + lane_cycles(700) + 1, COMMIT);
      $display("cycle %0d: commit of normal CP 8, extra %0d (prefix %0d) queued for cycle %0d", cycle,
               short_prefix - 8, short_prefix, marker_cycle(0) + lane_cycles(700) + 1);
      wait_cycle(marker_cycle(0) + lane_cycles(800));
      judge("short prefix commit rejected", cfg_flags[6] && !cfg_flags[0],
            $sformatf("cycle %0d: %s, flag 6 %0d, flag 0 %0d, expected 1 and 0", cycle, flag_text(cfg_flags),
                      cfg_flags[6], cfg_flags[0]));
    end

    wait_cycle(marker_cycle(1) + lane_cycles(300));
    judge("frame start 1 without antenna 0", cfg_aligned == 8'hfe && cfg_flags[5],
          $sformatf("cycle %0d: cfg_aligned %02h, expected fe, %s, flag 5 expected 1", cycle, cfg_aligned,
                    flag_text(cfg_flags)));

    wait_cycle(marker_cycle(2) + lane_cycles(300));
    judge("frame start 2 takes antenna 0 again", cfg_aligned == 8'hff,
          $sformatf("cycle %0d: cfg_aligned %02h, expected ff, %s", cycle, cfg_aligned, flag_text(cfg_flags)));
    watch_mask = 8'hff;
    watch_from = cycle;
    watch_aligned = 1'b1;
    send(marker_cycle(2) + lane_cycles(400), CLEAR);

    wait_end();
    judge_aligned_kept("all eight stay aligned from frame 2", watch_from);
    judge("no antenna lost after the rejoin", !cfg_flags[5],
          $sformatf("cycle %0d: %s since the clear at cycle %0d, flag 5 expected 0", cycle, flag_text(cfg_flags),
                    marker_cycle(2) + lane_cycles(400)));
    judge_drops();
    judge("antennas 1 to 7 deliver frames 0 to 3", all_seen(1, 7),
          $sformatf("%0d required, %s", required_count(1, 7), missing_list(1, 7)));
    judge("antenna 0 delivers frames 2 and 3", all_seen(0, 0),
          $sformatf("%0d required (frame 0 symbol 0, frames 2 and 3), %s", required_count(0, 0),
                    missing_list(0, 0)));
    judge_values();
    judge_unexpected();
    finish_run();
  endtask

  task automatic run_bringup();
    int joined;
    string taken;

    plan_checks(9);
    expect_frames(0, 0, 0, FORBIDDEN);
    for (int n = 1; n < 8; n++) begin
      expect_frames(n, 0, judged_frames - 1, REQUIRED);
    end
    outstanding = required_count(0, 7);

    wait_cycle(marker_cycle(0) + lane_cycles(300));
    judge("frame start 0 without antenna 0", cfg_aligned == 8'hfe && cfg_flags[5],
          $sformatf("cycle %0d: cfg_aligned %02h, expected fe, %s, flag 5 expected 1", cycle, cfg_aligned,
                    flag_text(cfg_flags)));
    send(marker_cycle(0) + lane_cycles(600), CLEAR);

    // find the frame start that takes antenna 0
    wait_cycle(marker_cycle(1) + lane_cycles(300));
    joined = cfg_aligned[0] ? 1 : 2;
    $display("cycle %0d: cfg_aligned %02h after frame start 1, %s", cycle, cfg_aligned, flag_text(cfg_flags));
    expect_frames(0, joined, judged_frames - 1, REQUIRED);
    outstanding += required_count(0, 0);
    for (int f = joined; f < judged_frames; f++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        outstanding -= seen[0][f][j] != 0 ? 1 : 0;
      end
    end

    wait_cycle(marker_cycle(2) + lane_cycles(300));
    taken = joined == 1 ? "taken" : "not taken";
    judge("antenna 0 joins by frame start 2", cfg_aligned == 8'hff,
          $sformatf("cycle %0d: cfg_aligned %02h, expected ff, antenna 0 %s at frame start 1", cycle, cfg_aligned,
                    taken));
    watch_mask = 8'hff;
    watch_from = cycle;
    watch_aligned = 1'b1;
    send(marker_cycle(2) + lane_cycles(400), CLEAR);

    wait_end();
    judge_aligned_kept("all eight stay aligned from frame 2", watch_from);
    judge("no antenna lost after the join", !cfg_flags[5],
          $sformatf("cycle %0d: %s since the clear at cycle %0d, flag 5 expected 0", cycle, flag_text(cfg_flags),
                    marker_cycle(2) + lane_cycles(400)));
    judge_drops();
    judge("antennas 1 to 7 deliver frames 0 to 3", all_seen(1, 7),
          $sformatf("%0d required, %s", required_count(1, 7), missing_list(1, 7)));
    judge("antenna 0 delivers from the frame it joined", all_seen(0, 0),
          $sformatf("frames %0d to 3, %0d required, %s", joined, required_count(0, 0), missing_list(0, 0)));
    judge_values();
    judge_unexpected();
    finish_run();
  endtask

  task automatic run_return();
    string lane6;

    plan_checks(10);
    for (int n = 0; n < 6; n++) begin
      expect_frames(n, 0, judged_frames - 1, REQUIRED);
    end
    expect_frames(6, 0, 0, REQUIRED);
    expect_frames(7, 0, 2, REQUIRED);
    expect_frames(7, 4, judged_frames - 1, FORBIDDEN);
    outstanding = required_count(0, 7);

    wait_cycle(marker_cycle(0) + lane_cycles(300));
    judge("frame start 0 takes all eight", cfg_aligned == 8'hff,
          $sformatf("cycle %0d: cfg_aligned %02h, expected ff", cycle, cfg_aligned));
    watch_mask = 8'h3f;
    watch_from = cycle;
    watch_aligned = 1'b1;

    for (int f = 2; f < judged_frames; f++) begin
      wait_cycle(marker_cycle(f) + lane_cycles(300));
      lane6 = cfg_aligned[6] ? "aligned" : "out";
      $display("cycle %0d: after frame start %0d cfg_aligned %02h (lane 6 %s), %s", cycle, f, cfg_aligned, lane6,
               flag_text(cfg_flags));
      if (f >= 4) begin
        judge($sformatf("lane 7 left out at frame %0d", f), !cfg_aligned[7] && cfg_flags[5],
              $sformatf("cycle %0d: cfg_aligned %02h, bit 7 expected 0, %s, flag 5 expected 1", cycle, cfg_aligned,
                        flag_text(cfg_flags)));
      end
      send(marker_cycle(f) + lane_cycles(600), CLEAR);
    end

    wait_end();
    judge_aligned_kept("lanes 0 to 5 stay aligned", watch_from);
    judge_drops();
    judge("lanes 0 to 5 deliver frames 0 to 5", all_seen(0, 5),
          $sformatf("%0d required, %s", required_count(0, 5), missing_list(0, 5)));
    judge("lanes 6 and 7 deliver before their resets", all_seen(6, 7),
          $sformatf("lane 6 frame 0, lane 7 frames 0 to 2, %0d required, %s", required_count(6, 7),
                    missing_list(6, 7)));
    judge("no symbol of lane 7 from frame 4 on", seen_count(7, 4, judged_frames - 1) == 0,
          $sformatf("%0d symbols of antenna 7 in frames 4 to %0d", seen_count(7, 4, judged_frames - 1),
                    judged_frames - 1));
    judge_values();
    judge_unexpected();
    finish_run();
  endtask

  task automatic run_late();
    int last_early;
    logic [7:0] early;
    string others;

    plan_checks(8);
    last_early = test_name == "late_lanes" ? 3 : 0;
    early = 8'hff >> (7 - last_early);
    others = $sformatf("antennas %0d to 7", last_early + 1);
    for (int n = 0; n < 8; n++) begin
      expect_frames(n, 0, n <= last_early ? judged_frames - 1 : 0, n <= last_early ? REQUIRED : FORBIDDEN);
    end
    outstanding = required_count(0, 7);

    wait_cycle(marker_cycle(0) + lane_cycles(300));
    judge($sformatf("frame start 0 leaves out %s", others), cfg_aligned == early && cfg_flags[5],
          $sformatf("cycle %0d: cfg_aligned %02h, expected %02h, %s, flag 5 expected 1, %s", cycle, cfg_aligned, early,
                    flag_text(cfg_flags), hazard_text()));
    watch_mask = early;
    watch_from = cycle;
    watch_aligned = 1'b1;
    send(marker_cycle(0) + lane_cycles(600), CLEAR);

    // The late antennas can join at a later frame start. Each frame an
    // antenna shows aligned for must then be delivered, and no other.
    for (int f = 1; f < judged_frames; f++) begin
      wait_cycle(marker_cycle(f) + lane_cycles(300));
      $display("cycle %0d: after frame start %0d cfg_aligned %02h, %s", cycle, f, cfg_aligned, flag_text(cfg_flags));
      for (int n = last_early + 1; n < 8; n++) begin
        expect_frames(n, f, f, cfg_aligned[n] ? REQUIRED : FORBIDDEN);
        outstanding += int'(cfg_aligned[n]) * SYMBOLS;
      end
      send(marker_cycle(f) + lane_cycles(600), CLEAR);
    end

    wait_end();
    judge_aligned_kept($sformatf("antennas 0 to %0d stay aligned", last_early), watch_from);
    judge_drops();
    judge($sformatf("antennas 0 to %0d deliver frames 0 to %0d", last_early, judged_frames - 1),
          all_seen(0, last_early),
          $sformatf("%0d required, %s", required_count(0, last_early), missing_list(0, last_early)));
    judge($sformatf("no symbol of %s in frame 0", others), seen_count_range(last_early + 1, 7, 0, 0) == 0,
          $sformatf("%0d symbols of %s in frame 0", seen_count_range(last_early + 1, 7, 0, 0), others));
    judge($sformatf("%s deliver the frames they are aligned for", others), all_seen(last_early + 1, 7),
          $sformatf("%0d required, %s", required_count(last_early + 1, 7), missing_list(last_early + 1, 7)));
    judge_values();
    judge_unexpected();
    finish_run();
  endtask

  task automatic run_late_rejoin();
    logic [7:0] returning;
    logic [7:0] steady;
    bit all_taken;
    int planned;
    int joined [8];
    int last;
    string steady_text;

    // sort the lanes
    last = judged_frames - 1;
    returning = '0;
    all_taken = 1'b1;
    planned = 8;
    for (int n = 0; n < 8; n++) begin
      joined[n] = -1;
      if (reset_frame[n] == NEVER) begin
        continue;
      end
      returning[n] = 1'b1;
      if (back_tenths[n] < 0) begin
        planned += 2;
      end else begin
        all_taken = 1'b0;
        planned += last - reset_frame[n] + 1;
        absent_from[n] = marker_cycle(reset_frame[n]) + lane_cycles(1000);
      end
    end
    steady = ~returning;
    steady_text = $sformatf("antennas %0s", steady == 8'h7f ? "0 to 6" : "0 to 5");
    planned += all_taken ? 1 : 0;
    plan_checks(planned);

    // expect every frame of the steady lanes and the frames before each reset
    for (int n = 0; n < 8; n++) begin
      if (steady[n]) begin
        expect_frames(n, 0, last, REQUIRED);
      end else begin
        expect_frames(n, 0, reset_frame[n] - 1, REQUIRED);
        expect_frames(n, reset_frame[n] + 1, last, FORBIDDEN);
      end
    end
    outstanding = required_count(0, 7);

    wait_cycle(marker_cycle(0) + lane_cycles(300));
    judge("frame start 0 takes all eight", cfg_aligned == 8'hff,
          $sformatf("cycle %0d: cfg_aligned %02h, expected ff, %s", cycle, cfg_aligned, flag_text(cfg_flags)));
    watch_mask = steady;
    watch_from = cycle;
    watch_aligned = 1'b1;
    send(marker_cycle(0) + lane_cycles(600), CLEAR);

    // follow the returning lanes at every later frame start
    for (int f = 1; f <= last; f++) begin
      wait_cycle(marker_cycle(f) + lane_cycles(300));
      $display("cycle %0d: after frame start %0d cfg_aligned %02h, %s", cycle, f, cfg_aligned, flag_text(cfg_flags));
      for (int n = 0; n < 8; n++) begin
        if (!returning[n] || f <= reset_frame[n]) begin
          continue;
        end
        if (back_tenths[n] < 0) begin
          judge_return(n, f, joined[n]);
        end else begin
          judge($sformatf("lane %0d left out at frame start %0d", n, f),
                (cfg_aligned & (steady | 8'(1 << n))) == steady && cfg_flags[5],
                $sformatf("cycle %0d: cfg_aligned %02h, expected %02h set and bit %0d clear, %s, flag 5 expected 1",
                          cycle, cfg_aligned, steady, n, flag_text(cfg_flags)));
        end
      end
      send(marker_cycle(f) + lane_cycles(600), CLEAR);
    end

    wait_end();
    $display("deskew peak entries of lanes 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d (depth %0d)", entries_peak[0],
             entries_peak[1], entries_peak[2], entries_peak[3], entries_peak[4], entries_peak[5], entries_peak[6],
             entries_peak[7], DESKEW_DEPTH);
    judge_aligned_kept($sformatf("%s stay aligned", steady_text), watch_from);
    for (int n = 0; n < 8; n++) begin
      if (!returning[n]) begin
        continue;
      end
      if (back_tenths[n] < 0) begin
        judge($sformatf("lane %0d stays aligned from its return", n), joined[n] >= 0 && back_break[n] < 0,
              joined[n] < 0 ? "never taken again"
                            : back_break[n] < 0 ? $sformatf("aligned from frame start %0d to cycle %0d", joined[n], cycle)
                                                : $sformatf("taken at frame start %0d, cfg_aligned bit %0d clear at cycle %0d",
                                                            joined[n], n, back_break[n]));
      end else begin
        judge($sformatf("lane %0d never shown aligned after its reset", n), absent_break[n] < 0,
              absent_break[n] < 0 ? $sformatf("cfg_aligned bit %0d clear from cycle %0d to %0d", n, absent_from[n], cycle)
                                  : $sformatf("cfg_aligned bit %0d set at cycle %0d", n, absent_break[n]));
      end
    end
    if (all_taken) begin
      judge("no antenna lost after the return", lost_rise < 0,
            lost_rise < 0 ? $sformatf("flag 5 clear from cycle %0d to %0d", lost_from, cycle)
                          : $sformatf("flag 5 set at cycle %0d, expected clear from cycle %0d", lost_rise, lost_from));
    end
    judge_drops();
    judge($sformatf("%s deliver frames 0 to %0d", steady_text, last), all_seen(0, 5) && (!steady[6] || all_seen(6, 6)),
          $sformatf("%0d required, %s", required_count(0, steady[6] ? 6 : 5),
                    missing_list(0, steady[6] ? 6 : 5)));
    judge("lanes 6 and 7 deliver every frame they are aligned for", all_seen(6, 7),
          $sformatf("%0d required of lanes 6 and 7, %s", required_count(6, 7), missing_list(6, 7)));
    judge("no symbol of a returning lane while it is out", forbidden_seen() == 0,
          $sformatf("%0d symbols from frames without the antenna", forbidden_seen()));
    judge_values();
    judge_unexpected();
    finish_run();
  endtask

  // A lane back within the tolerance must be taken by the second frame start
  // after its reset, and delivers from the frame it is taken at.
  task automatic judge_return(input int n, input int f, inout int joined);
    if (joined < 0 && cfg_aligned[n]) begin
      joined = f;
      expect_frames(n, f, judged_frames - 1, REQUIRED);
      outstanding += (judged_frames - f) * SYMBOLS - seen_count(n, f, judged_frames - 1);
      back_from[n] = cycle;
      lost_from = marker_cycle(f) + lane_cycles(700);
      $display("cycle %0d: lane %0d taken again at frame start %0d", cycle, n, f);
    end
    if (f == reset_frame[n] + 2) begin
      judge($sformatf("lane %0d taken again by frame start %0d", n, f), cfg_aligned == 8'hff,
            $sformatf("cycle %0d: cfg_aligned %02h, expected ff, %s", cycle, cfg_aligned, flag_text(cfg_flags)));
    end
  endtask

  function automatic int forbidden_seen();
    int count;
    count = 0;
    foreach (seen[n, f, j]) begin
      count += expect_table[n][f][j] == FORBIDDEN ? seen[n][f][j] : 0;
    end
    return count;
  endfunction

  function automatic int seen_count_range(input int first_antenna, input int last_antenna, input int first,
                                          input int last);
    int count;
    count = 0;
    for (int n = first_antenna; n <= last_antenna; n++) begin
      count += seen_count(n, first, last);
    end
    return count;
  endfunction

  function automatic int seen_count(input int antenna, input int first, input int last);
    int count;
    count = 0;
    for (int f = first; f <= last; f++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        count += seen[antenna][f][j];
      end
    end
    return count;
  endfunction

  // shared judgements

  task automatic judge_aligned_kept(input string name, input longint from);
    judge(name, aligned_break < 0,
          aligned_break < 0 ? $sformatf("cfg_aligned kept %02h set from cycle %0d to %0d", watch_mask, from, cycle)
                            : $sformatf("cfg_aligned %02h at cycle %0d, expected %02h set from cycle %0d",
                                        aligned_break_value, aligned_break, watch_mask, from));
  endtask

  task automatic judge_drops();
    judge("no symbol dropped", drop_cycle < 0 && !cfg_flags[4],
          drop_cycle < 0 ? $sformatf("cfg_drop_count 0 throughout, %s", flag_text(cfg_flags))
                         : $sformatf("cfg_drop_count %0d at cycle %0d", drop_value, drop_cycle));
  endtask

  task automatic judge_values();
    judge("symbol values agree across antennas and frames", digest_mismatches == 0,
          $sformatf("%0d symbols compared with the first of their number, %0d differ", digests_compared,
                    digest_mismatches));
  endtask

  task automatic judge_unexpected();
    string cut;
    cut = in_symbol ? ", the last one still leaving at the end" : "";
    judge("no unexpected or malformed symbol", unexpected == 0 && malformed == 0,
          $sformatf("%0d symbols out (%0d marked), %0d unexpected, %0d framing errors%s", symbols_out, marked_symbols,
                    unexpected, malformed, cut));
  endtask

  // Wait for every required symbol, no longer than the watchdog allows.
  task automatic wait_end();
    while (!(cycle >= end_min && outstanding <= 0 && !in_symbol) && cycle < end_max) begin
      @(negedge core_clk);
    end
    if (cycle >= end_max) begin
      $display("cycle %0d: watchdog, %0d required symbols still missing", cycle, outstanding);
    end
  endtask

  task automatic run_watchdog();
    wait_cycle(end_max + 20000);
    $display("ERROR: cycle %0d: the test sequence did not finish", cycle);
    $display("ALIGN FAIL %s", test_name);
    $finish;
  endtask

  task automatic finish_run();
    if (checks_run != checks_planned) begin
      $display("ERROR: %0d checks run, %0d planned", checks_run, checks_planned);
      checks_failed++;
    end
    $display("%0d symbols out, %0d checks, %0d failed, end at cycle %0d", symbols_out, checks_run, checks_failed,
             cycle);
    if (checks_failed == 0) begin
      $display("ALIGN PASS %s", test_name);
    end else begin
      $display("ALIGN FAIL %s", test_name);
    end
    $finish;
  endtask

endmodule
