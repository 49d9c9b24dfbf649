// Garrya-OFE top-level testbench

module ofe_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case parameter words, as written by the case generator
  localparam int PARAM_LANE_RECORDS = 0;
  localparam int PARAM_WORDS = 1;
  localparam int PARAM_EVENTS = 2;
  localparam int PARAM_CHECKS = 3;
  localparam int PARAM_SYMBOLS = 4;
  localparam int PARAM_VALUES = 5;
  localparam int PARAM_END_MIN = 6;
  localparam int PARAM_END_MAX = 7;
  localparam int PARAM_READY_PERCENT = 8;
  localparam int PARAM_SEED = 9;
  localparam int PARAM_MEASURE = 10;
  localparam int PARAM_MEASURE_EPOCH = 11;
  localparam int PARAM_MEASURE_FRAME = 12;
  localparam int PARAM_MEASURE_SYMBOL = 13;
  localparam int PARAM_BOTH_ORDERS = 14;
  localparam int PARAM_POOL = 15;
  localparam int PARAM_PHASE = 16;
  localparam int PARAM_LANE_START = 24;
  localparam int PARAM_LANE_COUNT = 32;
  localparam int PARAMS = 40;

  localparam int LANE_IDLE = 1;
  localparam int LANE_DATA = 2;
  localparam int LANE_TAGGED = 3;
  localparam int LANE_TWO = 4;
  localparam int LANE_STOP = 5;

  localparam int EVENT_CORE_ASSERT = 1;
  localparam int EVENT_CORE_RELEASE = 2;
  localparam int EVENT_LANE_ASSERT = 3;
  localparam int EVENT_LANE_RELEASE = 4;
  localparam int EVENT_READY = 5;

  localparam int REQUIRED = 1;

  localparam int MAX_POOL = 1 << 15;
  localparam int MAX_LANE_RECORDS = 1 << 12;
  localparam int MAX_WORDS = 1 << 12;
  localparam int MAX_EVENTS = 1 << 8;
  localparam int MAX_CHECKS = 1 << 6;
  localparam int MAX_SYMBOLS = 1 << 12;
  localparam int MAX_VALUES = 1 << 18;
  localparam int MAX_EPOCHS = 16;
  localparam int MAX_ERRORS = 25;

  // Bound on the cycles from a grant to the symbol's first output with
  // out_ready high: FFT latency, the previous symbol and the output FIFO.
  localparam int GRANT_LEAD = 11000;
  localparam int HISTORY = 1 << 16;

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
  logic out_ready = 1'b0;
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
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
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
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0] params [PARAMS];
  logic [31:0] pool [MAX_POOL];
  logic [95:0] lane_records [MAX_LANE_RECORDS];
  logic [63:0] words [MAX_WORDS];
  logic [63:0] events [MAX_EVENTS];
  logic [127:0] checks [MAX_CHECKS];
  logic [95:0] symbols [MAX_SYMBOLS];
  logic [31:0] values [MAX_VALUES];

  string test_name;
  real period_ns;
  real lane_period_ns;

  // run state
  longint cycle = 0;
  int errors = 0;
  bit finishing = 1'b0;
  int word_index = 0;
  int check_index = 0;
  bit events_done = 1'b0;
  int ready_mode = 1;
  logic [31:0] ready_random = 32'h1;
  logic [31:0] word_random = 32'h2;

  int epoch = -1;
  int pair_start [MAX_EPOCHS][16];
  int pair_end [MAX_EPOCHS][16];
  int required_count [MAX_EPOCHS];
  int next_record [16];
  int outstanding = 0;
  bit epoch_started = 1'b0;

  bit acted = 1'b0;
  bit reset_was_high = 1'b1;
  int reset_low_cycles = 0;
  int reset_high_cycles = 0;

  bit hold_pending = 1'b0;
  logic [63:0] held_fields;
  bit in_symbol = 1'b0;
  bit symbol_known = 1'b0;
  bit symbol_unstalled = 1'b0;
  int symbol_points = 0;
  int symbol_size = 0;
  int symbol_address = 0;
  int symbol_step = 0;
  int symbol_mismatches = 0;
  logic [18:0] symbol_header;

  int symbols_checked = 0;
  longint values_checked = 0;
  int optional_seen = 0;
  int optional_skipped = 0;
  int interrupted = 0;

  int measure_count = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  bit measure_open = 1'b0;
  longint last_end_cycle = -10;
  int last_pair = -1;
  longint stalled_cycles = 0;
  longint stalled_history [HISTORY];
  int last_end_size = 0;
  int orders_down = 0;
  int orders_up = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int i = 0; i < width; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  task automatic wait_until(input real target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS && !finishing) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // read the case

  initial begin
    string folder;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8138;
    end
    lane_period_ns = 10.0 * period_ns;
    folder = {"tests/cases/", test_name, "/"};

    foreach (params[i]) begin
      params[i] = '0;
    end
    $readmemh({folder, "params.hex"}, params);
    if (params[PARAM_SYMBOLS] == 0 || params[PARAM_POOL] > MAX_POOL || params[PARAM_LANE_RECORDS] > MAX_LANE_RECORDS
        || params[PARAM_WORDS] > MAX_WORDS || params[PARAM_EVENTS] > MAX_EVENTS || params[PARAM_CHECKS] > MAX_CHECKS
        || params[PARAM_SYMBOLS] > MAX_SYMBOLS || params[PARAM_VALUES] > MAX_VALUES) begin
      $display("ERROR: case files in %s missing or larger than the bench's arrays", folder);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "pool.hex"}, pool);
    $readmemh({folder, "lanes.hex"}, lane_records);
    $readmemh({folder, "words.hex"}, words);
    $readmemh({folder, "events.hex"}, events);
    if (params[PARAM_CHECKS] != 0) begin
      $readmemh({folder, "checks.hex"}, checks);
    end
    $readmemh({folder, "symbols.hex"}, symbols);
    $readmemh({folder, "values.hex"}, values);
    $display("case %s: period %0.4f ns, %0d symbols, %0d words, %0d events, %0d checks, end after cycle %0d",
             test_name, period_ns, params[PARAM_SYMBOLS], params[PARAM_WORDS], params[PARAM_EVENTS],
             params[PARAM_CHECKS], params[PARAM_END_MIN]);

    // index the expected symbols by epoch and pair
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      required_count[e] = 0;
      for (int p = 0; p < 16; p++) begin
        pair_start[e][p] = 0;
        pair_end[e][p] = 0;
      end
    end
    for (int i = int'(params[PARAM_SYMBOLS]) - 1; i >= 0; i--) begin
      int e;
      int p;
      e = int'(symbols[i][63:60]);
      p = 2 * int'(symbols[i][59:56]) + int'(symbols[i][52]);
      if (pair_end[e][p] == 0) begin
        pair_end[e][p] = i + 1;
      end
      pair_start[e][p] = i;
      if (int'(symbols[i][27:24]) == REQUIRED) begin
        required_count[e]++;
      end
    end

    ready_random = params[PARAM_SEED];
    word_random = params[PARAM_SEED] ^ 32'h5bd1e995;

    fork
      run_core_clock();
      run_events();
    join_none
    for (int n = 0; n < 8; n++) begin
      fork
        automatic int lane = n;
        run_lane(lane);
      join_none
    end
  end

  // clocks

  task automatic run_core_clock();
    longint edges;
    edges = 0;
    forever begin
      edges++;
      wait_until((edges + 1) * period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // Each lane runs at exactly ten core periods with its own phase. Edges
  // are placed at absolute times so that rounding never accumulates.
  task automatic run_lane(input int n);
    real origin;
    int record;
    int record_end;
    int kind;
    int flags;
    int remaining;
    int step;
    int suppress;
    logic [31:0] first_address;
    logic [31:0] second_address;
    logic [31:0] junk;
    longint k;

    origin = (1.0 + real'(params[PARAM_PHASE + n]) / 1000.0) * lane_period_ns;
    record = int'(params[PARAM_LANE_START + n]);
    record_end = record + int'(params[PARAM_LANE_COUNT + n]);
    remaining = 0;
    suppress = 0;
    kind = LANE_IDLE;
    flags = 0;
    step = 0;
    first_address = '0;
    second_address = '0;
    junk = params[PARAM_SEED] + 32'(n) * 32'h9e3779b9;

    for (k = 0; ; k++) begin
      wait_until(origin + k * lane_period_ns);
      if (suppress > 0) begin
        suppress--;
      end else begin
        lane_clk[n] = 1'b1;
      end

      // drive this lane cycle's sample after the edge
      wait_until(origin + (k + 0.25) * lane_period_ns);
      if (remaining == 0 && record < record_end) begin
        kind = int'(lane_records[record][91:88]);
        flags = int'(lane_records[record][87:84]);
        remaining = int'(lane_records[record][83:64]);
        first_address = lane_records[record][63:32];
        second_address = lane_records[record][31:0];
        step = 0;
        record++;
        if (kind == LANE_STOP) begin
          suppress = remaining;
        end
      end
      junk = xorshift(junk);
      if (remaining > 0 && (kind == LANE_DATA || kind == LANE_TAGGED || kind == LANE_TWO)) begin
        lane_valid[n] = 1'b1;
        lane_marker[n] = flags[0] && step == 0;
        if (kind == LANE_TWO) begin
          lane_carrier[n] = step[0];
          lane_iq[n] = step[0] ? pool[second_address + step / 2] : pool[first_address + step / 2];
        end else begin
          lane_carrier[n] = kind == LANE_TAGGED ? step[0] : 1'b0;
          lane_iq[n] = pool[first_address + step];
        end
      end else begin
        lane_valid[n] = 1'b0;
        lane_marker[n] = junk[3];
        lane_carrier[n] = junk[4];
        lane_iq[n] = xorshift(junk ^ 32'h1234567);
      end
      if (remaining > 0) begin
        remaining--;
        step++;
      end

      wait_until(origin + (k + 0.5) * lane_period_ns);
      lane_clk[n] = 1'b0;
    end
  endtask

  // resets and out_ready modes at their times

  task automatic run_events();
    for (int e = 0; e < int'(params[PARAM_EVENTS]); e++) begin
      int kind;
      int argument;
      kind = int'(events[e][63:56]);
      argument = int'(events[e][55:48]);
      wait_until(real'(events[e][47:0]) * period_ns / 1000.0);
      case (kind)
        EVENT_CORE_ASSERT: core_rst_n = 1'b0;
        EVENT_CORE_RELEASE: core_rst_n = 1'b1;
        EVENT_LANE_ASSERT: lane_rst_n = lane_rst_n & ~argument[7:0];
        EVENT_LANE_RELEASE: lane_rst_n = lane_rst_n | argument[7:0];
        EVENT_READY: ready_mode = argument;
        default: report_error($sformatf("unknown event kind %0d", kind));
      endcase
    end
    events_done = 1'b1;
  endtask

  // inputs on the core clock change at the falling edge

  always @(negedge core_clk) begin
    ready_random = xorshift(ready_random);
    case (ready_mode)
      0: out_ready <= 1'b0;
      1: out_ready <= 1'b1;
      default: out_ready <= (ready_random % 100) < params[PARAM_READY_PERCENT];
    endcase

    word_random = xorshift(word_random);
    if (word_index < int'(params[PARAM_WORDS]) && cycle >= longint'(words[word_index][63:32])) begin
      cfg_valid <= 1'b1;
      cfg_data <= words[word_index][31:0];
    end else begin
      cfg_valid <= 1'b0;
      cfg_data <= word_random;
    end
  end

  // outputs are judged at the rising edge, before they change

  always @(posedge core_clk) begin
    cycle++;

    if (cfg_valid && cfg_ready && core_rst_n) begin
      word_index++;
    end

    if (!out_ready || !core_rst_n) begin
      stalled_cycles++;
    end
    stalled_history[cycle % HISTORY] = stalled_cycles;

    if (!core_rst_n) begin
      if (reset_was_high) begin
        close_epoch();
      end
      reset_was_high = 1'b0;
      reset_low_cycles++;
      reset_high_cycles = 0;
      hold_pending = 1'b0;
      if (reset_low_cycles > 8) begin
        acted = 1'b1;
        if (out_valid || cfg_ready || cfg_flags != 0 || cfg_drop_count != 0 || cfg_aligned != 0) begin
          report_error($sformatf("outputs not cleared in core reset (out_valid %0d cfg_ready %0d flags %02h drops %0d aligned %02h)",
                                 out_valid, cfg_ready, cfg_flags, cfg_drop_count, cfg_aligned));
        end
      end
    end else begin
      reset_was_high = 1'b1;
      reset_low_cycles = 0;
      reset_high_cycles++;
      if (acted) begin
        watch_outputs();
      end
    end

    if (check_index < int'(params[PARAM_CHECKS]) && cycle == longint'(checks[check_index][127:96])) begin
      run_check();
    end

    if (cycle % 20000 == 0) begin
      $display("cycle %0d: %0d symbols and %0d values checked, %0d required to come", cycle, symbols_checked,
               values_checked, outstanding);
    end

    if (cycle >= longint'(params[PARAM_END_MIN]) && outstanding == 0 && !in_symbol && events_done
        && check_index >= int'(params[PARAM_CHECKS])) begin
      finish_run();
    end
    if (cycle >= longint'(params[PARAM_END_MAX])) begin
      report_error($sformatf("watchdog: %0d required symbols still missing", outstanding));
      finish_run();
    end
  end

  task automatic watch_outputs();
    logic [63:0] fields;

    if (reset_high_cycles > 6 && !cfg_ready) begin
      report_error("cfg_ready low outside core reset");
    end

    fields = {out_iq, out_index, out_antenna, out_carrier, out_symbol, out_frame, out_first, out_last, out_marked};
    if (hold_pending && (!out_valid || fields != held_fields)) begin
      report_error("output changed while out_ready was low");
    end

    // With constant FFT latency and one sample per cycle, a symbol leaves
    // without a gap for as long as out_ready stays high.
    if (in_symbol && symbol_unstalled && !out_valid) begin
      report_error($sformatf("gap after transfer %0d of a symbol while out_ready was high", symbol_step));
      symbol_unstalled = 1'b0;
    end
    if (!out_ready) begin
      symbol_unstalled = 1'b0;
    end
    hold_pending = out_valid && !out_ready;
    held_fields = fields;

    if (out_valid && out_ready) begin
      take_transfer();
    end
  endtask

  task automatic take_transfer();
    if (!in_symbol) begin
      if (!out_first) begin
        report_error($sformatf("transfer of index %0d outside a symbol", out_index));
        return;
      end
      start_symbol();
    end else if (out_first) begin
      report_error("out_first inside a symbol");
    end

    if ({out_antenna, out_carrier, out_symbol, out_frame, out_marked} != symbol_header) begin
      report_error("symbol framing changed inside a symbol");
    end
    if (symbol_known) begin
      if (int'(out_index) != bit_reverse(symbol_step, 10 + symbol_size)) begin
        report_error($sformatf("index %0d at transfer %0d, expected %0d", out_index, symbol_step,
                               bit_reverse(symbol_step, 10 + symbol_size)));
      end
      if (out_last != (symbol_step == symbol_points - 1)) begin
        report_error($sformatf("out_last %0d at transfer %0d of %0d", out_last, symbol_step, symbol_points));
      end
      if (out_iq != values[symbol_address + symbol_step]) begin
        symbol_mismatches++;
        if (symbol_mismatches <= 4) begin
          report_error($sformatf("antenna %0d carrier %0d frame %0d symbol %0d index %0d: %08h, expected %08h",
                                 out_antenna, out_carrier, out_frame, out_symbol, out_index, out_iq,
                                 values[symbol_address + symbol_step]));
        end
      end
      values_checked++;
    end
    symbol_step++;

    if (out_last || (symbol_known && symbol_step == symbol_points)) begin
      end_symbol();
    end
  endtask

  // find the output symbol among the expected ones of its pair, skipping
  // optional symbols but never a required one
  task automatic start_symbol();
    int pair;
    int match;
    logic [95:0] record;

    if (!epoch_started) begin
      $display("cycle %0d: first output of epoch %0d", cycle, epoch);
      epoch_started = 1'b1;
    end
    pair = 2 * int'(out_antenna) + int'(out_carrier);
    match = -1;
    if (epoch >= 0 && epoch < MAX_EPOCHS) begin
      for (int i = next_record[pair]; i < pair_end[epoch][pair]; i++) begin
        if (int'(symbols[i][51:48]) == int'(out_frame) && int'(symbols[i][47:36]) == int'(out_symbol)) begin
          match = i;
          break;
        end
        if (int'(symbols[i][27:24]) == REQUIRED) begin
          break;
        end
      end
    end

    in_symbol = 1'b1;
    symbol_unstalled = out_ready;
    symbol_step = 0;
    symbol_mismatches = 0;
    symbol_header = {out_antenna, out_carrier, out_symbol, out_frame, out_marked};
    if (match < 0) begin
      symbol_known = 1'b0;
      report_error($sformatf("unexpected symbol: antenna %0d carrier %0d frame %0d symbol %0d marked %0d",
                             out_antenna, out_carrier, out_frame, out_symbol, out_marked));
      return;
    end

    record = symbols[match];
    optional_skipped += match - next_record[pair];
    next_record[pair] = match + 1;
    symbol_known = 1'b1;
    symbol_size = int'(record[31:28]);
    symbol_points = 1024 << symbol_size;
    symbol_address = int'(record[23:0]);
    if (int'(record[27:24]) == REQUIRED) begin
      outstanding--;
    end else begin
      optional_seen++;
    end
    if (out_marked != record[32]) begin
      report_error($sformatf("antenna %0d frame %0d symbol %0d: out_marked %0d, expected %0d", out_antenna,
                             out_frame, out_symbol, out_marked, record[32]));
    end

    check_round_robin(pair);

    if (last_end_cycle == cycle - 1 && last_end_size != symbol_size) begin
      if (last_end_size > symbol_size) begin
        orders_down++;
      end else begin
        orders_up++;
      end
    end
    if (params[PARAM_MEASURE] != 0 && epoch == int'(params[PARAM_MEASURE_EPOCH])
        && int'(out_frame) == int'(params[PARAM_MEASURE_FRAME]) && int'(out_symbol) == int'(params[PARAM_MEASURE_SYMBOL])) begin
      if (measure_count == 0) begin
        measure_first = cycle;
      end
      measure_count++;
      measure_open = 1'b1;
    end
  endtask

  // A pair between the last granted one and this one that has held a
  // required symbol since well before this grant breaks the round robin.
  // The grant is placed no earlier than the lead before this output, plus
  // every cycle out_ready was low in the last HISTORY cycles.
  task automatic check_round_robin(input int pair);
    longint earliest_grant;

    if (last_pair >= 0 && cycle > HISTORY) begin
      earliest_grant = cycle - GRANT_LEAD - (stalled_cycles - stalled_history[(cycle - HISTORY + 1) % HISTORY]);
      for (int k = 1; k < 16 && (last_pair + k) % 16 != pair; k++) begin
        int other;
        other = (last_pair + k) % 16;
        for (int i = next_record[other]; i < pair_end[epoch][other]; i++) begin
          if (int'(symbols[i][27:24]) == REQUIRED) begin
            if (longint'(symbols[i][95:64]) + 1000 < earliest_grant) begin
              report_error($sformatf("antenna %0d carrier %0d granted after pair %0d while antenna %0d carrier %0d waited from cycle %0d",
                                     pair / 2, pair % 2, last_pair, other / 2, other % 2, symbols[i][95:64]));
            end
            break;
          end
        end
      end
    end
    last_pair = pair;
  endtask

  task automatic end_symbol();
    in_symbol = 1'b0;
    symbols_checked++;
    last_end_cycle = cycle;
    last_end_size = symbol_size;
    if (measure_open) begin
      measure_last = cycle;
      measure_open = 1'b0;
    end
  endtask

  // A core reset abandons the symbol in flight and ends the epoch, whose
  // required symbols must all have left.
  task automatic close_epoch();
    if (in_symbol) begin
      interrupted++;
      in_symbol = 1'b0;
      measure_open = 1'b0;
    end
    report_missing();
    epoch++;
    if (epoch >= MAX_EPOCHS) begin
      report_error("too many core resets for the bench");
      return;
    end
    for (int p = 0; p < 16; p++) begin
      next_record[p] = pair_start[epoch][p];
    end
    outstanding = required_count[epoch];
    epoch_started = 1'b0;
    last_pair = -1;
    if (epoch > 0) begin
      $display("cycle %0d: core reset, epoch %0d with %0d required symbols", cycle, epoch, outstanding);
    end
  endtask

  task automatic report_missing();
    if (epoch < 0) begin
      return;
    end
    for (int p = 0; p < 16; p++) begin
      for (int i = next_record[p]; i < pair_end[epoch][p]; i++) begin
        if (int'(symbols[i][27:24]) == REQUIRED) begin
          report_error($sformatf("missing symbol: epoch %0d antenna %0d carrier %0d frame %0d symbol %0d", epoch,
                                 symbols[i][59:56], symbols[i][52], symbols[i][51:48], symbols[i][47:36]));
        end
      end
      next_record[p] = pair_end[epoch][p];
    end
  endtask

  task automatic run_check();
    logic [127:0] check;
    logic [7:0] must_set;
    logic [7:0] must_clear;
    logic [7:0] aligned;
    logic [7:0] aligned_mask;
    int drop_min;
    int drop_max;

    check = checks[check_index];
    must_set = check[95:88];
    must_clear = check[87:80];
    drop_min = int'(check[79:64]);
    drop_max = int'(check[63:48]);
    aligned = check[47:40];
    aligned_mask = check[39:32];
    $display("cycle %0d: status flags %02h drops %0d aligned %02h", cycle, cfg_flags, cfg_drop_count, cfg_aligned);
    if ((cfg_flags & must_set) != must_set) begin
      report_error($sformatf("flags %02h, expected set %02h", cfg_flags, must_set));
    end
    if ((cfg_flags & must_clear) != 0) begin
      report_error($sformatf("flags %02h, expected clear %02h", cfg_flags, must_clear));
    end
    if (int'(cfg_drop_count) < drop_min || int'(cfg_drop_count) > drop_max) begin
      report_error($sformatf("drop count %0d, expected %0d to %0d", cfg_drop_count, drop_min, drop_max));
    end
    if ((cfg_aligned & aligned_mask) != aligned) begin
      report_error($sformatf("cfg_aligned %02h, expected %02h under mask %02h", cfg_aligned, aligned, aligned_mask));
    end
    check_index++;
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    report_missing();
    if (params[PARAM_MEASURE] != 0) begin
      if (measure_count == 8) begin
        $display("FIGURE symbol_cycles %0d", measure_last - measure_first + 1);
      end else begin
        report_error($sformatf("%0d symbols of the measured period left, expected 8", measure_count));
      end
    end
    if (params[PARAM_BOTH_ORDERS] != 0) begin
      $display("sizes back to back: %0d larger before smaller, %0d smaller before larger", orders_down, orders_up);
      if (orders_down == 0 || orders_up == 0) begin
        report_error("symbols of two sizes did not follow each other in both orders");
      end
    end
    $display("%0d symbols and %0d values checked, %0d optional symbols seen, %0d skipped, %0d cut by core reset",
             symbols_checked, values_checked, optional_seen, optional_skipped, interrupted);
    $display("%0d errors at cycle %0d", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
