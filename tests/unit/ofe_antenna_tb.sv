// Antenna partition unit testbench

`timescale 1ps / 100fs

module ofe_antenna_tb;

  import ofe_pkg::*;

  localparam realtime CORE_HALF = 406.9;
  localparam realtime LANE_HALF = 4069.0;
  localparam int PIPELINE = 21;
  localparam int ROTATOR_PIPELINE = 20;
  localparam int ROTATOR_VECTORS = 20000;
  localparam int LANE_RESET_ALLOWANCE = 3;
  localparam int CORE_RESET_ALLOWANCE = 4;

  localparam logic [17:0] ANGLE [16] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
    18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5, 18'd3, 18'd1
  };

  typedef struct packed {
    logic       two_carriers;
    logic [1:0] size0;
    logic [1:0] size1;
    logic [8:0] cp_normal0;
    logic [8:0] cp_normal1;
    logic [6:0] cp_extra0;
    logic [6:0] cp_extra1;
    logic [5:0] half0;
    logic [5:0] half1;
    logic [3:0] symbols;
  } frame_config_t;

  typedef struct packed {
    logic [33:0] data;
    logic [31:0] edge_index;
  } sent_t;

  typedef struct {
    logic [33:0] data;
    realtime     launch;
  } written_t;

  typedef struct packed {
    logic        abort;
    logic [31:0] iq;
    logic        carrier;
    logic        first;
    logic        last;
    logic [10:0] symbol;
    logic        marked;
    logic [15:0] phase;
    logic [11:0] index;
    logic [1:0]  size;
    logic [31:0] source;
    logic [31:0] due;
  } expect_t;

  typedef struct {
    int first_edge;
    int last_edge;
  } window_t;

  typedef enum int {
    START_NORMAL,
    START_NO_RELEASE,
    START_WITHHOLD
  } start_mode_t;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        lane_valid = 1'b0;
  logic [31:0] lane_iq = '0;
  logic        lane_carrier = 1'b0;
  logic        lane_marker = 1'b0;
  logic        align_tick = 1'b0;
  logic        align_frame_start = 1'b0;
  logic        align_release = 1'b0;
  logic        align_enable = 1'b1;
  logic        align_holding;
  logic        align_ready;
  logic        sym_two_carriers = 1'b0;
  logic [1:0]  sym_size_c0 = '0;
  logic [1:0]  sym_size_c1 = '0;
  logic [8:0]  sym_cp_normal_c0 = 9'd72;
  logic [8:0]  sym_cp_normal_c1 = 9'd72;
  logic [6:0]  sym_cp_extra_c0 = '0;
  logic [6:0]  sym_cp_extra_c1 = '0;
  logic [5:0]  sym_half_symbols_c0 = 6'd1;
  logic [5:0]  sym_half_symbols_c1 = 6'd1;
  logic [15:0] sym_phase_c0 = '0;
  logic [15:0] sym_phase_c1 = '0;
  logic        sym_marked_c0 = 1'b0;
  logic        sym_marked_c1 = 1'b0;
  logic        ring_valid;
  logic [31:0] ring_iq;
  logic        ring_carrier;
  logic        ring_first;
  logic        ring_last;
  logic [10:0] ring_symbol;
  logic        ring_marked;
  logic        ring_abort;
  logic        status_aligned;
  logic        status_lost;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  // Bench state
  int          errors = 0;
  int          checks = 0;
  int          core_edge = 0;
  int          lane_edge = 0;
  int          lane_pause = 0;
  frame_config_t next_config;
  frame_config_t generate_config;
  int          generate_position = 0;
  int          generate_length = 0;
  int          two_carrier_frames = 0;
  frame_config_t two_carriers;
  frame_config_t marker_config [logic [31:0]];
  sent_t       lane_sent [$];
  written_t    written [$];
  window_t     windows [$];
  expect_t     expected [$];
  int          buffer_matched = 0;
  int          buffer_skipped = 0;
  realtime     buffer_latency_worst = 0.0;
  int          gray_checks = 0;
  int          ring_samples = 0;
  int          ring_aborts = 0;
  int          lost_pulses = 0;
  int          releases = 0;
  int          frame_starts = 0;
  int          rotator_checked = 0;
  int          log_file = 0;
  start_mode_t start_mode = START_NORMAL;

  ofe_antenna dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .lane_clk            (lane_clk),
    .lane_rst_n          (lane_rst_n),
    .lane_valid          (lane_valid),
    .lane_iq             (lane_iq),
    .lane_carrier        (lane_carrier),
    .lane_marker         (lane_marker),
    .align_tick          (align_tick),
    .align_frame_start   (align_frame_start),
    .align_release       (align_release),
    .align_enable        (align_enable),
    .align_holding       (align_holding),
    .align_ready         (align_ready),
    .sym_two_carriers    (sym_two_carriers),
    .sym_size_c0         (sym_size_c0),
    .sym_size_c1         (sym_size_c1),
    .sym_cp_normal_c0    (sym_cp_normal_c0),
    .sym_cp_normal_c1    (sym_cp_normal_c1),
    .sym_cp_extra_c0     (sym_cp_extra_c0),
    .sym_cp_extra_c1     (sym_cp_extra_c1),
    .sym_half_symbols_c0 (sym_half_symbols_c0),
    .sym_half_symbols_c1 (sym_half_symbols_c1),
    .sym_phase_c0        (sym_phase_c0),
    .sym_phase_c1        (sym_phase_c1),
    .sym_marked_c0       (sym_marked_c0),
    .sym_marked_c1       (sym_marked_c1),
    .ring_valid          (ring_valid),
    .ring_iq             (ring_iq),
    .ring_carrier        (ring_carrier),
    .ring_first          (ring_first),
    .ring_last           (ring_last),
    .ring_symbol         (ring_symbol),
    .ring_marked         (ring_marked),
    .ring_abort          (ring_abort),
    .status_aligned      (status_aligned),
    .status_lost         (status_lost),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endtask

  // Frame layout helpers

  function automatic int points(input frame_config_t config_value, input int carrier);
    return 1024 << (carrier == 0 ? config_value.size0 : config_value.size1);
  endfunction

  function automatic int cp_length(input frame_config_t config_value, input int carrier, input int symbol);
    int half;
    int length;
    half = carrier == 0 ? int'(config_value.half0) : int'(config_value.half1);
    length = carrier == 0 ? int'(config_value.cp_normal0) : int'(config_value.cp_normal1);
    if (symbol % half == 0) begin
      length += carrier == 0 ? int'(config_value.cp_extra0) : int'(config_value.cp_extra1);
    end
    return length;
  endfunction

  function automatic int carrier_length(input frame_config_t config_value, input int carrier);
    int length = 0;
    for (int symbol = 0; symbol < int'(config_value.symbols); symbol++) begin
      length += cp_length(config_value, carrier, symbol) + points(config_value, carrier);
    end
    return length;
  endfunction

  function automatic int frame_length(input frame_config_t config_value);
    if (config_value.two_carriers) begin
      return 2 * carrier_length(config_value, 0);
    end
    return carrier_length(config_value, 0);
  endfunction

  // Find the symbol and the offset in it of sample n of a carrier
  function automatic void locate(input frame_config_t config_value, input int carrier, input int n,
                                 output int symbol, output int offset);
    symbol = 0;
    offset = n;
    while (offset >= cp_length(config_value, carrier, symbol) + points(config_value, carrier)) begin
      offset -= cp_length(config_value, carrier, symbol) + points(config_value, carrier);
      symbol++;
    end
  endfunction

  function automatic logic [31:0] mix(input int frame, input int carrier, input int symbol);
    logic [31:0] value;
    value = 32'(frame) * 32'd2654435761 ^ 32'(carrier) * 32'd40503 ^ 32'(symbol) * 32'd2246822519;
    value = value * 32'd1103515245 + 32'd12345;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [15:0] phase_of(input int frame, input int carrier, input int symbol);
    logic [31:0] value;
    value = mix(frame, carrier, symbol);
    return value[23:8];
  endfunction

  function automatic logic marked_of(input int frame, input int carrier, input int symbol);
    logic [31:0] value;
    value = mix(frame, carrier, symbol);
    return value[29:27] == 3'd0;
  endfunction

  // CORDIC reference, as the specification's Rotator section defines it
  function automatic logic [31:0] rotate_reference(input logic [31:0] iq, input logic [15:0] phase,
                                                   input int index, input int size);
    int phi;
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    longint i_product;
    longint q_product;
    logic [15:0] i_out;
    logic [15:0] q_out;
    phi = (int'(phase) - (index << (5 - size))) & 32'hffff;
    if ((phi >> 14) == 1 || (phi >> 14) == 2) begin
      x = -int'($signed(iq[31:16]));
      y = -int'($signed(iq[15:0]));
      z = phi - 32768;
    end else begin
      x = int'($signed(iq[31:16]));
      y = int'($signed(iq[15:0]));
      z = phi >= 32768 ? phi - 65536 : phi;
    end
    x = x * 4;
    y = y * 4;
    z = z * 4;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - int'(ANGLE[i]);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + int'(ANGLE[i]);
      end
      x = x_next;
      y = y_next;
    end
    i_product = (longint'(x) * 19898 + 65536) >>> 17;
    q_product = (longint'(y) * 19898 + 65536) >>> 17;
    i_out = i_product > 32767 ? 16'h7fff : i_product < -32768 ? 16'h8000 : 16'(i_product);
    q_out = q_product > 32767 ? 16'h7fff : q_product < -32768 ? 16'h8000 : 16'(q_product);
    return {i_out, q_out};
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Clocks, the lane clock at exactly ten core periods with a random phase
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    realtime lane_phase;
    lane_phase = realtime'($urandom_range(0, 81379)) / 10.0;
    $display("lane clock phase %0.1f ps", lane_phase);
    #(lane_phase);
    forever begin
      #(LANE_HALF) lane_clk = ~lane_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  // Lane stream generator

  function automatic logic [33:0] generate_sample();
    logic [31:0] iq;
    logic        carrier;
    logic        marker;
    if (generate_position >= generate_length) begin
      if (two_carrier_frames > 0) begin
        generate_config = two_carriers;
        two_carrier_frames--;
      end else begin
        generate_config = next_config;
      end
      generate_length = frame_length(generate_config);
      generate_position = 0;
    end
    iq = $urandom;
    marker = generate_position == 0;
    if (generate_config.two_carriers) begin
      carrier = generate_position[0];
    end else begin
      carrier = 1'($urandom);
    end
    if (marker) begin
      while (marker_config.exists(iq)) begin
        iq = $urandom;
      end
      marker_config[iq] = generate_config;
    end
    generate_position++;
    return {marker, carrier, iq};
  endfunction

  initial begin
    logic [33:0] sample;
    forever begin
      @(posedge lane_clk);
      lane_edge++;
      #2000;
      if (lane_pause > 0) begin
        lane_valid = 1'b0;
        lane_pause--;
      end else begin
        sample = generate_sample();
        lane_valid = 1'b1;
        lane_marker = sample[33];
        lane_carrier = sample[32];
        lane_iq = sample[31:0];
        lane_sent.push_back({sample, 32'(lane_edge + 1)});
      end
    end
  end

  // Elastic buffer order, latency and pointer checks

  always @(posedge lane_clk) begin
    written_t entry;
    if (dut.u_elastic_buffer.lane_write) begin
      entry.data = dut.u_elastic_buffer.input_data;
      entry.launch = $realtime;
      written.push_back(entry);
    end
  end

  function automatic logic skip_allowed(input int edge_index);
    foreach (windows[index]) begin
      if (edge_index >= windows[index].first_edge && edge_index <= windows[index].last_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_buffer_output(input logic [33:0] data, input realtime registered);
    logic found;
    found = 1'b0;
    while (lane_sent.size() > 0 && !found) begin
      if (lane_sent[0].data == data) begin
        found = 1'b1;
      end else begin
        if (!skip_allowed(int'(lane_sent[0].edge_index))) begin
          fail($sformatf("lane sample of edge %0d lost outside a reset (last window %0d to %0d)",
                         lane_sent[0].edge_index, windows[windows.size()-1].first_edge,
                         windows[windows.size()-1].last_edge));
        end
        buffer_skipped++;
      end
      void'(lane_sent.pop_front());
    end
    if (!found) begin
      fail($sformatf("elastic buffer gave %h, which was never sent or was read twice", data));
    end
    found = 1'b0;
    while (written.size() > 0 && !found) begin
      if (written[0].data == data) begin
        found = 1'b1;
        if (registered - written[0].launch > 6.0 * 2.0 * CORE_HALF + 1.0) begin
          fail($sformatf("sample registered %0.1f ps after its pointer launched", registered - written[0].launch));
        end
        if (registered - written[0].launch > buffer_latency_worst) begin
          buffer_latency_worst = registered - written[0].launch;
        end
      end
      void'(written.pop_front());
    end
    if (!found) begin
      fail("elastic buffer output has no matching write");
    end
    buffer_matched++;
    checks++;
  endtask

  always @(posedge core_clk) begin
    if (dut.u_elastic_buffer.read_valid) begin
      check_buffer_output(dut.u_elastic_buffer.read_data, $realtime - 2.0 * CORE_HALF);
    end
  end

  logic [3:0] write_gray_previous = '0;
  logic       core_clear_previous = 1'b1;

  always @(posedge core_clk) begin
    logic [3:0] write_gray_core;
    logic [3:0] entries;
    write_gray_core = dut.u_elastic_buffer.write_gray_core;
    if (!core_clear_previous && $countones(write_gray_core ^ write_gray_previous) > 1) begin
      fail($sformatf("core side saw the write pointer jump from %b to %b", write_gray_previous, write_gray_core));
    end
    if (!dut.u_elastic_buffer.core_clear) begin
      entries = gray_to_binary(write_gray_core) - dut.u_elastic_buffer.read_binary;
      if (entries > 4'd8) begin
        fail($sformatf("core side saw %0d entries", entries));
      end
      gray_checks++;
    end
    write_gray_previous = write_gray_core;
    core_clear_previous = dut.u_elastic_buffer.core_clear;
  end

  // The lane side samples a faster pointer, so it may skip values, but what
  // it sees must be a value the pointer really held and must never go back.
  logic [3:0] read_gray_previous = '0;
  logic       lane_hold_previous = 1'b1;
  logic [3:0] read_history [$];

  always @(posedge core_clk) begin
    if (read_history.size() == 0 || read_history[read_history.size()-1] != dut.u_elastic_buffer.read_gray) begin
      read_history.push_back(dut.u_elastic_buffer.read_gray);
      if (read_history.size() > 8) begin
        void'(read_history.pop_front());
      end
    end
  end

  always @(posedge lane_clk) begin
    logic [3:0] read_gray_lane;
    logic [3:0] step;
    logic       known;
    read_gray_lane = dut.u_elastic_buffer.read_gray_lane;
    if (!lane_hold_previous) begin
      known = read_gray_lane == dut.u_elastic_buffer.read_gray;
      foreach (read_history[index]) begin
        known |= read_history[index] == read_gray_lane;
      end
      step = gray_to_binary(read_gray_lane) - gray_to_binary(read_gray_previous);
      if (!known || step > 4'd8) begin
        fail($sformatf("lane side saw the read pointer go from %b to %b", read_gray_previous, read_gray_lane));
      end
      gray_checks++;
    end
    read_gray_previous = read_gray_lane;
    lane_hold_previous = dut.u_elastic_buffer.lane_hold;
  end

  // Symbol controller stand-in

  int            tick_count = 0;
  frame_config_t control_config;
  int            control_frame = 0;
  int            control_used [2];
  logic          control_active = 1'b0;

  task automatic drive_phases();
    int symbol;
    int offset;
    for (int carrier = 0; carrier < 2; carrier++) begin
      locate(control_config, carrier, control_used[carrier], symbol, offset);
      if (carrier == 0) begin
        sym_phase_c0 = phase_of(control_frame, 0, symbol);
        sym_marked_c0 = marked_of(control_frame, 0, symbol);
      end else begin
        sym_phase_c1 = phase_of(control_frame, 1, symbol);
        sym_marked_c1 = marked_of(control_frame, 1, symbol);
      end
    end
  endtask

  always @(posedge core_clk) begin
    logic ready_now;
    logic tick_now;
    logic start_now;
    logic release_now;
    logic [33:0] head;
    int carrier;
    ready_now = align_ready;
    tick_now = align_tick;
    start_now = align_frame_start;
    release_now = align_release;
    head = dut.u_deskew.entry[dut.u_deskew.read_index];
    #100;

    // Follow the samples read since the last released frame start
    if (tick_now && control_active) begin
      carrier = control_config.two_carriers ? (control_used[0] + control_used[1]) % 2 : 0;
      control_used[carrier]++;
    end

    // Take the new settings in the cycle after the frame start
    if (start_now && release_now) begin
      sym_two_carriers = control_config.two_carriers;
      sym_size_c0 = control_config.size0;
      sym_size_c1 = control_config.size1;
      sym_cp_normal_c0 = control_config.cp_normal0;
      sym_cp_normal_c1 = control_config.cp_normal1;
      sym_cp_extra_c0 = control_config.cp_extra0;
      sym_cp_extra_c1 = control_config.cp_extra1;
      sym_half_symbols_c0 = control_config.half0;
      sym_half_symbols_c1 = control_config.half1;
    end
    if (control_active) begin
      drive_phases();
    end

    // Make the tick and the frame start
    tick_count = tick_count == TICK_PERIOD - 1 ? 0 : tick_count + 1;
    align_tick = tick_count == 0;
    align_frame_start = 1'b0;
    align_release = 1'b0;
    if (align_tick && ready_now && core_rst_n && start_mode != START_WITHHOLD) begin
      align_frame_start = 1'b1;
      frame_starts++;
      if (start_mode == START_NO_RELEASE) begin
        start_mode = START_NORMAL;
      end else begin
        align_release = 1'b1;
        releases++;
        control_frame++;
        control_config = marker_config[head[31:0]];
        control_used[0] = 0;
        control_used[1] = 0;
        control_active = 1'b1;
        drive_phases();
      end
    end
  end

  // Deskew reference model

  typedef enum int {
    MODEL_SEARCH,
    MODEL_HOLD,
    MODEL_READ
  } model_state_t;

  model_state_t model_state = MODEL_SEARCH;
  logic [33:0]  model_queue [$];
  logic         model_aligned = 1'b0;
  logic         model_holding = 1'b0;
  logic         model_ready = 1'b0;
  logic         model_lost = 1'b0;
  logic         model_read_valid = 1'b0;
  logic [33:0]  model_read_data = '0;
  logic         model_read_end = 1'b0;
  logic         model_valid = 1'b0;

  always @(posedge core_clk) begin
    logic        write_valid;
    logic [33:0] write_data;
    logic        store;
    logic        release_now;
    logic        tick_read;
    logic        head_marker;
    logic        reach;
    logic        underflow;
    logic        read_request;
    logic        overflow;
    logic        left_out;
    logic        lose;

    // Compare the outputs of the previous cycle
    if (model_valid) begin
      if (align_holding !== model_holding || align_ready !== model_ready || status_aligned !== model_aligned
          || status_lost !== model_lost || dut.u_deskew.read_valid !== model_read_valid
          || dut.u_deskew.read_end !== model_read_end) begin
        fail($sformatf("deskew holding %b/%b ready %b/%b aligned %b/%b lost %b/%b read %b/%b end %b/%b",
                       align_holding, model_holding, align_ready, model_ready, status_aligned, model_aligned,
                       status_lost, model_lost, dut.u_deskew.read_valid, model_read_valid,
                       dut.u_deskew.read_end, model_read_end));
      end else if (model_read_valid && dut.u_deskew.read_data !== model_read_data) begin
        fail($sformatf("deskew read %h, model %h", dut.u_deskew.read_data, model_read_data));
      end
      checks++;
      if (status_lost) begin
        lost_pulses++;
      end
      if (align_ready && !align_holding) begin
        fail("align_ready without align_holding");
      end
    end

    // Step the model
    write_valid = dut.u_elastic_buffer.read_valid;
    write_data = dut.u_elastic_buffer.read_data;
    if (!core_rst_n) begin
      model_state = MODEL_SEARCH;
      model_queue.delete();
      model_aligned = 1'b0;
      model_holding = 1'b0;
      model_ready = 1'b0;
      model_lost = 1'b0;
      model_read_valid = 1'b0;
      model_read_end = 1'b0;
      model_valid = 1'b1;
    end else begin
      store = write_valid && (model_state != MODEL_SEARCH || (align_enable && write_data[33]));
      release_now = align_frame_start && align_release && model_state == MODEL_HOLD;
      tick_read = align_tick && model_state == MODEL_READ;
      head_marker = model_queue.size() > 0 && model_queue[0][33];
      reach = tick_read && head_marker;
      underflow = tick_read && model_queue.size() == 0;
      read_request = release_now || (tick_read && model_queue.size() > 0 && !head_marker);
      overflow = store && model_queue.size() == DESKEW_DEPTH && !read_request;
      left_out = align_frame_start && (model_state == MODEL_READ || (model_state == MODEL_HOLD && !align_release));
      lose = dut.u_elastic_buffer.lane_clear || !align_enable || overflow || underflow || left_out;
      model_lost = lose && model_aligned;
      model_read_end = model_state == MODEL_READ && (lose || reach);
      model_read_valid = 1'b0;
      if (lose) begin
        model_state = MODEL_SEARCH;
        model_queue.delete();
        model_aligned = 1'b0;
      end else begin
        if (read_request) begin
          model_read_valid = 1'b1;
          model_read_data = model_queue.pop_front();
        end
        if (store) begin
          model_queue.push_back(write_data);
        end
        case (model_state)
          MODEL_SEARCH: begin
            if (store) begin
              model_state = MODEL_HOLD;
            end
          end
          MODEL_HOLD: begin
            if (release_now) begin
              model_state = MODEL_READ;
              model_aligned = 1'b1;
            end
          end
          default: begin
            if (reach) begin
              model_state = MODEL_HOLD;
            end
          end
        endcase
      end
      model_holding = model_state == MODEL_HOLD;
      model_ready = model_holding && model_queue.size() >= RELEASE_MARGIN;
    end
  end

  // Scheduler and rotator reference model, fed by the deskew reads

  frame_config_t stream_config;
  int            stream_frame = 0;
  int            stream_used [2];
  logic          stream_started [2];

  always @(posedge core_clk) begin
    logic [33:0] data;
    int          carrier;
    int          symbol;
    int          offset;
    int          cp;
    int          index;
    expect_t     item;
    if (!core_rst_n) begin
      expected.delete();
      stream_started[0] = 1'b0;
      stream_started[1] = 1'b0;
    end else if (dut.u_deskew.read_valid) begin
      data = dut.u_deskew.read_data;
      if (data[33]) begin
        stream_frame++;
        stream_config = marker_config[data[31:0]];
        stream_used[0] = 1;
        stream_used[1] = 0;
      end else begin
        carrier = stream_config.two_carriers ? int'(data[32]) : 0;
        locate(stream_config, carrier, stream_used[carrier], symbol, offset);
        stream_used[carrier]++;
        cp = cp_length(stream_config, carrier, symbol);
        if (offset >= cp) begin
          index = offset - cp;
          item.abort = 1'b0;
          item.carrier = 1'(carrier);
          item.first = index == 0;
          item.last = index == points(stream_config, carrier) - 1;
          item.symbol = 11'(symbol);
          item.marked = marked_of(stream_frame, carrier, symbol);
          item.phase = phase_of(stream_frame, carrier, symbol);
          item.index = 12'(index);
          item.size = carrier == 0 ? stream_config.size0 : stream_config.size1;
          item.source = data[31:0];
          item.iq = rotate_reference(data[31:0], item.phase, index, int'(item.size));
          item.due = 32'(core_edge + PIPELINE);
          expected.push_back(item);
          stream_started[carrier] = !item.last;
        end
      end
    end else if (dut.u_deskew.read_end) begin
      if (stream_started[0] || stream_started[1]) begin
        item = '0;
        item.abort = 1'b1;
        item.due = 32'(core_edge + PIPELINE);
        expected.push_back(item);
      end
      stream_started[0] = 1'b0;
      stream_started[1] = 1'b0;
    end
  end

  // Check the ring outputs and log each rotation for the Python reference
  always @(posedge core_clk) begin
    expect_t item;
    logic    shown;
    shown = ring_valid || ring_abort;
    if (expected.size() > 0 && int'(expected[0].due) < core_edge) begin
      fail("expected ring output did not arrive");
      void'(expected.pop_front());
    end
    if (shown) begin
      if (expected.size() == 0 || int'(expected[0].due) != core_edge) begin
        fail($sformatf("unexpected ring output valid %b abort %b", ring_valid, ring_abort));
      end else begin
        item = expected.pop_front();
        if (item.abort) begin
          if (!ring_abort || ring_valid) begin
            fail("ring_abort expected");
          end
          ring_aborts++;
        end else if (!ring_valid || ring_abort || ring_iq !== item.iq || ring_carrier !== item.carrier
                     || ring_first !== item.first || ring_last !== item.last || ring_symbol !== item.symbol
                     || ring_marked !== item.marked) begin
          fail($sformatf("ring %h c%0d f%0d l%0d s%0d m%0d, expected %h c%0d f%0d l%0d s%0d m%0d",
                         ring_iq, ring_carrier, ring_first, ring_last, ring_symbol, ring_marked,
                         item.iq, item.carrier, item.first, item.last, item.symbol, item.marked));
        end else begin
          ring_samples++;
        end
        if (!item.abort && log_file != 0) begin
          $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", $signed(item.source[31:16]), $signed(item.source[15:0]),
                  item.phase, item.index, 10 + int'(item.size), $signed(ring_iq[31:16]), $signed(ring_iq[15:0]));
        end
        checks++;
      end
    end
  end

  // Standalone rotator check over every size

  logic        rotator_rst_n = 1'b0;
  logic        check_valid = 1'b0;
  logic [31:0] check_iq = '0;
  logic        check_carrier = 1'b0;
  logic [11:0] check_index = '0;
  logic [1:0]  check_size = '0;
  logic [15:0] check_phase = '0;
  logic        check_first = 1'b0;
  logic        check_last = 1'b0;
  logic [10:0] check_symbol = '0;
  logic        check_marked = 1'b0;
  logic        check_out_valid;
  logic [31:0] check_out_iq;
  logic        check_out_carrier;
  logic        check_out_first;
  logic        check_out_last;
  logic [10:0] check_out_symbol;
  logic        check_out_marked;
  logic        check_out_abort;
  expect_t     rotator_expected [$];

  ofe_rotator u_rotator_check (
    .clk            (core_clk),
    .rst_n          (rotator_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (check_valid),
    .sample_abort   (1'b0),
    .sample_iq      (check_iq),
    .sample_carrier (check_carrier),
    .sample_index   (check_index),
    .sample_size    (check_size),
    .sample_phase   (check_phase),
    .sample_first   (check_first),
    .sample_last    (check_last),
    .sample_symbol  (check_symbol),
    .sample_marked  (check_marked),
    .ring_valid     (check_out_valid),
    .ring_iq        (check_out_iq),
    .ring_carrier   (check_out_carrier),
    .ring_first     (check_out_first),
    .ring_last      (check_out_last),
    .ring_symbol    (check_out_symbol),
    .ring_marked    (check_out_marked),
    .ring_abort     (check_out_abort)
  );

  function automatic logic [31:0] extreme(input logic [31:0] value);
    logic [15:0] i_value;
    logic [15:0] q_value;
    i_value = value[31:16];
    q_value = value[15:0];
    case (value[2:0])
      3'd0: i_value = 16'h8000;
      3'd1: i_value = 16'h7fff;
      3'd2: q_value = 16'h8000;
      3'd3: begin
        i_value = 16'h8000;
        q_value = 16'h8000;
      end
      default: begin
      end
    endcase
    return {i_value, q_value};
  endfunction

  always @(posedge core_clk) begin
    expect_t item;
    logic    sent;
    sent = check_valid;
    if (sent) begin
      item.abort = 1'b0;
      item.iq = rotate_reference(check_iq, check_phase, int'(check_index), int'(check_size));
      item.carrier = check_carrier;
      item.first = check_first;
      item.last = check_last;
      item.symbol = check_symbol;
      item.marked = check_marked;
      item.phase = check_phase;
      item.index = check_index;
      item.size = check_size;
      item.source = check_iq;
      item.due = 32'(core_edge + ROTATOR_PIPELINE);
      rotator_expected.push_back(item);
    end
    if (check_out_valid) begin
      if (rotator_expected.size() == 0 || int'(rotator_expected[0].due) != core_edge) begin
        fail("rotator output at the wrong time");
      end else begin
        item = rotator_expected.pop_front();
        if (check_out_iq !== item.iq || check_out_carrier !== item.carrier || check_out_first !== item.first
            || check_out_last !== item.last || check_out_symbol !== item.symbol || check_out_marked !== item.marked) begin
          fail($sformatf("rotator gave %h, reference %h (phase %0d index %0d size %0d)",
                         check_out_iq, item.iq, item.phase, item.index, item.size));
        end
        if (log_file != 0) begin
          $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", $signed(item.source[31:16]),
                  $signed(item.source[15:0]), item.phase, item.index, 10 + int'(item.size),
                  $signed(check_out_iq[31:16]), $signed(check_out_iq[15:0]));
        end
        rotator_checked++;
        checks++;
      end
    end
    if (check_out_abort) begin
      fail("rotator abort without cause");
    end
  end

  task automatic run_rotator_check();
    int size;
    repeat (4) @(posedge core_clk);
    #100;
    rotator_rst_n = 1'b1;
    for (int vector = 0; vector < ROTATOR_VECTORS; vector++) begin
      @(posedge core_clk);
      #100;
      size = $urandom_range(0, 2);
      check_valid = ($urandom_range(0, 3) != 0);
      check_iq = vector % 5 == 0 ? extreme($urandom) : $urandom;
      check_size = 2'(size);
      check_index = 12'($urandom_range(0, (1024 << size) - 1));
      check_phase = 16'($urandom);
      check_carrier = 1'($urandom);
      check_first = 1'($urandom);
      check_last = 1'($urandom);
      check_symbol = 11'($urandom);
      check_marked = 1'($urandom);
    end
    @(posedge core_clk);
    #100;
    check_valid = 1'b0;
    repeat (ROTATOR_PIPELINE + 2) @(posedge core_clk);
    if (rotator_expected.size() != 0) begin
      fail("rotator outputs missing");
    end
    $display("rotator: %0d vectors checked against the reference", rotator_checked);
  endtask

  // Scenario helpers

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_releases(input int count);
    int target;
    target = releases + count;
    while (releases < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ring_samples(input int count);
    int target;
    target = ring_samples + count;
    while (ring_samples < target) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until the next marker stops the read
  task automatic wait_frame_done();
    do begin
      @(posedge core_clk);
    end while (!(dut.u_deskew.read_end && align_holding));
    wait_core(PIPELINE + 1);
  endtask

  task automatic open_window();
    window_t window;
    window.first_edge = lane_edge - 3;
    window.last_edge = 1 << 30;
    windows.push_back(window);
  endtask

  task automatic close_window(input int allowance);
    windows[windows.size()-1].last_edge = lane_edge + allowance;
  endtask

  task automatic lane_reset(input int lane_cycles, input logic at_once = 1'b0);
    if (!at_once) begin
      #($urandom_range(0, 8000));
    end
    open_window();
    lane_rst_n = 1'b0;
    repeat (lane_cycles) @(posedge lane_clk);
    #($urandom_range(0, 8000));
    lane_rst_n = 1'b1;
    close_window(LANE_RESET_ALLOWANCE);
  endtask

  task automatic core_reset(input int core_cycles);
    @(posedge core_clk);
    #100;
    open_window();
    core_rst_n = 1'b0;
    wait_core(core_cycles);
    #100;
    core_rst_n = 1'b1;
    close_window(CORE_RESET_ALLOWANCE);
  endtask

  // Wait until carrier 0 is inside the useful part of a symbol
  task automatic wait_useful();
    do begin
      @(posedge core_clk);
    end while (!(dut.u_scheduler.in_useful[0] && dut.u_scheduler.position[0] > 12'd100
                 && dut.u_scheduler.position[0] < 12'd900 && status_aligned));
  endtask

  task automatic expect_count(input string what, input int count_before, input int count_after, input int least);
    if (count_after - count_before < least) begin
      fail($sformatf("%s: %0d seen, at least %0d expected", what, count_after - count_before, least));
    end else begin
      $display("%s: %0d seen", what, count_after - count_before);
    end
  endtask

  frame_config_t one_carrier;

  initial begin
    int lost_before;
    int abort_before;
    int samples_before;
    string log_name;

    if ($value$plusargs("rotator_log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
    end

    one_carrier = '0;
    one_carrier.two_carriers = 1'b0;
    one_carrier.size0 = SIZE_1024;
    one_carrier.size1 = SIZE_1024;
    one_carrier.cp_normal0 = 9'd72;
    one_carrier.cp_extra0 = 7'd64;
    one_carrier.half0 = 6'd2;
    one_carrier.cp_normal1 = 9'd72;
    one_carrier.cp_extra1 = 7'd32;
    one_carrier.half1 = 6'd2;
    one_carrier.symbols = 4'd2;

    // Both carriers have frames of equal length, so the samples alternate
    two_carriers = one_carrier;
    two_carriers.two_carriers = 1'b1;
    two_carriers.cp_normal0 = 9'd72;
    two_carriers.cp_extra0 = 7'd32;
    two_carriers.half0 = 6'd2;
    two_carriers.cp_normal1 = 9'd80;
    two_carriers.cp_extra1 = 7'd16;
    two_carriers.half1 = 6'd2;

    next_config = one_carrier;
    generate_config = one_carrier;
    generate_length = frame_length(one_carrier);
    generate_position = $urandom_range(100, generate_length - 100);

    fork
      run_rotator_check();
    join_none

    // Power up with both resets
    $display("power-up reset");
    open_window();
    wait_core(30);
    lane_rst_n = 1'b1;
    wait_core(70);
    #100;
    core_rst_n = 1'b1;
    close_window(CORE_RESET_ALLOWANCE);

    // Two clean frames, with long and normal cyclic prefixes
    $display("clean frames");
    samples_before = ring_samples;
    wait_releases(1);
    wait_frame_done();
    wait_frame_done();
    expect_count("clean frame samples", samples_before, ring_samples, 4 * 1024);

    // Lane reset with both pointers at 6 in the middle of a symbol
    $display("lane reset with both pointers at 6");
    wait_useful();
    lost_before = lost_pulses;
    abort_before = ring_aborts;
    do begin
      @(posedge core_clk);
    end while (!(dut.u_elastic_buffer.write_binary == 4'd6 && dut.u_elastic_buffer.read_binary == 4'd6));
    lane_reset(4, 1'b1);
    wait_core(200);
    expect_count("lost pulses after lane reset", lost_before, lost_pulses, 1);
    expect_count("aborts after lane reset", abort_before, ring_aborts, 1);
    wait_releases(1);
    wait_frame_done();

    // Two lane resets with a short gap, then several at random times
    $display("lane resets in quick succession");
    lane_reset(5);
    repeat (1) @(posedge lane_clk);
    lane_reset(4);
    for (int count = 0; count < 6; count++) begin
      wait_core($urandom_range(200, 3000));
      lane_reset($urandom_range(4, 9));
    end
    wait_releases(1);
    wait_frame_done();

    // Core reset in the middle of a symbol
    $display("core reset");
    wait_useful();
    lost_before = lost_pulses;
    core_reset(64);
    if (lost_pulses != lost_before) begin
      fail("status_lost pulsed on a core reset");
    end
    for (int count = 0; count < 4; count++) begin
      wait_core($urandom_range(300, 3000));
      core_reset($urandom_range(64, 90));
    end
    wait_releases(1);
    wait_frame_done();

    // Underflow from a stalled lane
    $display("underflow");
    wait_useful();
    lost_before = lost_pulses;
    abort_before = ring_aborts;
    lane_pause = 60;
    wait_core(1000);
    expect_count("lost pulses after underflow", lost_before, lost_pulses, 1);
    expect_count("aborts after underflow", abort_before, ring_aborts, 1);
    wait_releases(1);
    wait_frame_done();

    // Frame start that leaves the aligned antenna out
    $display("frame start without release");
    lost_before = lost_pulses;
    abort_before = ring_aborts;
    start_mode = START_NO_RELEASE;
    while (start_mode == START_NO_RELEASE) begin
      @(posedge core_clk);
    end
    wait_core(20);
    expect_count("lost pulses after a frame start without release", lost_before, lost_pulses, 1);
    if (ring_aborts != abort_before) begin
      fail("ring_abort on a frame start without release");
    end
    wait_releases(1);
    wait_frame_done();

    // Overflow while the frame start is withheld
    $display("overflow");
    lost_before = lost_pulses;
    start_mode = START_WITHHOLD;
    while (lost_pulses == lost_before) begin
      @(posedge core_clk);
    end
    start_mode = START_NORMAL;
    expect_count("lost pulses after overflow", lost_before, lost_pulses, 1);
    wait_releases(1);
    wait_frame_done();

    // Disabled antenna
    $display("disabled antenna");
    wait_useful();
    @(posedge core_clk);
    #100;
    align_enable = 1'b0;
    samples_before = ring_samples + expected.size();
    wait_core(3 * 10 * frame_length(one_carrier));
    if (ring_samples != samples_before || status_aligned || align_holding) begin
      fail("disabled antenna was aligned or wrote to the ring");
    end
    @(posedge core_clk);
    #100;
    align_enable = 1'b1;
    wait_releases(1);
    wait_frame_done();

    // Two carriers for two frames, then back to one
    $display("two carriers");
    two_carrier_frames = 2;
    while (!control_config.two_carriers) begin
      @(posedge core_clk);
    end
    samples_before = ring_samples;
    wait_frame_done();
    wait_frame_done();
    expect_count("two-carrier samples", samples_before, ring_samples, 2 * 2 * 2 * 1024);
    wait_frame_done();
    wait_frame_done();

    wait_core(100);
    if (log_file != 0) begin
      $fclose(log_file);
    end
    $display("elastic buffer: %0d samples in order, %0d ignored around resets, worst latency %0.1f ps (%0.2f core cycles)",
             buffer_matched, buffer_skipped, buffer_latency_worst, buffer_latency_worst / (2.0 * CORE_HALF));
    $display("pointer checks: %0d, frame starts: %0d, releases: %0d", gray_checks, frame_starts, releases);
    $display("ring: %0d samples checked, %0d aborts, %0d lost pulses", ring_samples, ring_aborts, lost_pulses);
    $display("%0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "ofe_antenna_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(3.0e10);
    $fatal(1, "timeout: %0d passed, %0d failed", checks, errors);
  end

endmodule
