// Symbol controller

module ofe_symbol_ctrl
  import ofe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        two_carriers,
  input  logic [7:0]  antenna_enable,
  input  logic [1:0]  size_c0,
  input  logic [1:0]  size_c1,
  input  logic [8:0]  cp_normal_c0,
  input  logic [8:0]  cp_normal_c1,
  input  logic [6:0]  cp_extra_c0,
  input  logic [6:0]  cp_extra_c1,
  input  logic [5:0]  half_symbols_c0,
  input  logic [5:0]  half_symbols_c1,
  input  logic [7:0]  align_holding,
  input  logic [7:0]  align_ready,
  input  logic [7:0]  align_deep,
  input  logic [7:0]  align_full,
  input  logic [7:0]  aligned,
  output logic        align_tick,
  output logic        align_frame_start,
  output logic [7:0]  align_release,
  output logic [1:0]  frame,
  output logic [15:0] sym_phase_c0,
  output logic [15:0] sym_phase_c1,
  output logic        sym_marked_c0,
  output logic        sym_marked_c1,
  output logic        phase_read,
  output logic [4:0]  phase_read_address,
  input  logic [45:0] phase_read_data,
  output logic [1:0]  phase_pop,
  input  logic [4:0]  phase_count_c0,
  input  logic [4:0]  phase_count_c1,
  output logic        left_out,
  output logic [1:0]  underflow,
  output logic        slip
);

  localparam int TICK_WIDTH = $clog2(TICK_PERIOD);
  localparam int WINDOW_WIDTH = $clog2(WINDOW_CYCLES + 1);
  // The trim reads between two ticks, far enough from both that the deskew's
  // registered head bit and its ready flag are up to date
  localparam int TRIM_DECIDE = TICK_PERIOD / 2 - 1;
  // Prefix samples of symbol 0 left untrimmed, so that the phase search of
  // symbol 0 still ends within its prefix
  localparam int TRIM_KEEP = 8;
  // A release reaches the antennas' aligned flags through the feed register
  // to the partition, the deskew's state flop and the feed register back, so
  // the released antennas show aligned 3 cycles after the frame start
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_OPEN,
    WINDOW_WAIT
  } window_state_t;

  logic [TICK_WIDTH-1:0]   tick_count;
  logic                    tick_last;
  logic                    sample_cycle;

  logic [7:0]              trim_set;
  logic [7:0]              trimming;
  logic                    trim_run;
  logic                    trim_tick;
  logic [9:0]              prefix_c0;
  logic [9:0]              prefix_c1;
  logic [11:0]             trim_budget;
  logic [10:0]             trim_samples;

  window_state_t           window_state;
  logic [WINDOW_WIDTH-1:0] window_count;
  logic [7:0]              holding_previous;
  logic [7:0]              holding_rise;
  logic [7:0]              openers;
  logic                    window_opening;
  logic [2:0]              settle_count;
  logic                    settling;
  logic                    window_closing;
  logic [7:0]              participants;
  logic [7:0]              taking_part;
  logic                    rejoin_full;
  logic                    starting;

  logic                    first_seen;
  logic                    same_tick;
  logic [7:0]              aligned_rise;

  logic                    running;
  logic                    sample_carrier;
  logic [1:0]              sample;
  logic [1:0]              symbol_start;
  logic [10:0]             symbol [2];

  logic [1:0]              search_pending;
  logic                    search_start;
  logic                    start_carrier;
  logic [4:0]              start_count;
  logic                    start_empty;
  logic                    search_busy;
  logic                    search_carrier;
  logic [10:0]             search_symbol;
  logic [1:0]              search_frame;
  logic [3:0]              head [2];
  logic [3:0]              read_pointer;
  logic [4:0]              read_left;
  logic                    read_now;
  logic                    read_valid;
  logic                    read_last;
  logic                    data_valid;
  logic                    data_last;
  logic [1:0]              entry_frame;
  logic [10:0]             entry_symbol;
  logic [15:0]             entry_phase;
  logic [1:0]              frame_difference;
  logic                    result_valid;
  logic                    result_last;
  logic                    result_match;
  logic                    result_stale;
  logic [15:0]             result_phase;
  logic                    search_done;
  logic                    entry_taken;
  logic                    missed;
  logic                    missed_carrier;
  logic [15:0]             phase [2];
  logic [1:0]              marked;

  // Make the sample tick
  assign tick_last = tick_count == TICK_WIDTH'(TICK_PERIOD - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tick_count <= '0;
      align_tick <= 1'b0;
    end else begin
      tick_count <= tick_last ? '0 : tick_count + 1'b1;
      align_tick <= tick_last || trim_tick;
    end
  end

  // Trim the latency after a frame start
  // Each participant that is still aligned reads one more entry between two
  // ticks while every one of them shows a spare entry, so the participant
  // with the latest marker comes back to the release margin whatever the
  // window waited for. Only prefix samples of symbol 0 are read this way;
  // the decoder accepts only a prefix long enough for the whole trim.
  assign trimming = trim_set & aligned & antenna_enable;
  assign trim_tick = trim_run
                  && tick_count == TICK_WIDTH'(TRIM_DECIDE)
                  && trimming != '0
                  && (trimming & ~align_ready) == '0
                  && !trim_budget[11]
                  && trim_samples < trim_budget[10:0];

  always_ff @(posedge core_clk) begin
    prefix_c0 <= {1'b0, cp_normal_c0} + {3'd0, cp_extra_c0};
    prefix_c1 <= {1'b0, cp_normal_c1} + {3'd0, cp_extra_c1};
  end

  // Count the budget in samples of both carriers, which alternate
  always_ff @(posedge core_clk) begin
    if (two_carriers) begin
      trim_budget <= (prefix_c0 < prefix_c1 ? {1'b0, prefix_c0, 1'b0} : {1'b0, prefix_c1, 1'b0}) - 12'(TRIM_KEEP);
    end else begin
      trim_budget <= {2'b00, prefix_c0} - 12'(TRIM_KEEP);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trim_run <= 1'b0;
    end else if (align_frame_start) begin
      trim_run <= 1'b1;
    end else if (window_opening) begin
      trim_run <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (align_frame_start) begin
      trim_set <= align_release;
      trim_samples <= '0;
    end else if (sample_cycle && trim_samples != '1) begin
      trim_samples <= trim_samples + 1'b1;
    end
  end

  // Open the deskew window on a new marker
  // A rising edge is used, so antennas that still hold just after a frame
  // start do not open the next window, whatever their latency.
  // While any antenna is aligned only aligned antennas open it, so a marker
  // arriving after a frame start cannot end the frame of the others. No
  // window opens from the frame start until the released antennas show
  // aligned, so a marker arriving in those cycles cannot end that frame
  // either, whether or not another antenna was aligned before.
  assign holding_rise = align_holding & ~holding_previous;
  assign openers = (aligned & antenna_enable) != '0 ? aligned & antenna_enable : antenna_enable;
  assign settling = settle_count != '0;
  assign window_opening = window_state == WINDOW_IDLE && !settling && (holding_rise & openers) != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (starting) begin
      settle_count <= 3'(SETTLE_CYCLES);
    end else if (settling) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      holding_previous <= '0;
    end else begin
      holding_previous <= align_holding;
    end
  end

  // Close it when every enabled antenna holds or on timeout
  // Close it also as soon as any holding antenna has waited the skew
  // tolerance since its marker arrived, which is the timeout measured from
  // the earliest marker, also when that marker sits behind a latency.
  assign window_closing = (window_opening || window_state == WINDOW_OPEN)
                       && ((antenna_enable & ~align_holding) == '0
                           || (window_state == WINDOW_OPEN && window_count == WINDOW_WIDTH'(WINDOW_CYCLES))
                           || (align_deep & antenna_enable) != '0);

  // Start the frame once every participant is ready
  // The tick right after the closing cycle counts, so the participants are
  // taken from the holding antennas while the window closes. A participant
  // that stops holding before the frame start is dropped, so it cannot stall
  // the frame start.
  // Drop an antenna that rejoins and is not ready yet once an aligned
  // participant holds DESKEW_DEPTH - 4 entries, so waiting for it cannot
  // overflow the others. Inside the tolerance it is ready by then.
  assign rejoin_full = (align_full & aligned & align_holding) != '0;
  assign taking_part = (window_closing ? antenna_enable : participants) & align_holding
                     & (rejoin_full ? aligned | align_ready : '1);
  assign starting = (window_closing || window_state == WINDOW_WAIT)
                 && tick_last
                 && taking_part != '0
                 && (taking_part & ~align_ready) == '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_state <= WINDOW_IDLE;
    end else if (starting) begin
      window_state <= WINDOW_IDLE;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_closing) begin
            window_state <= WINDOW_WAIT;
          end else if (window_opening) begin
            window_state <= WINDOW_OPEN;
          end
        end
        WINDOW_OPEN: begin
          if (window_closing) begin
            window_state <= WINDOW_WAIT;
          end
        end
        default: begin
          if (taking_part == '0) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_opening) begin
      window_count <= WINDOW_WIDTH'(1);
    end else if (window_state == WINDOW_OPEN) begin
      window_count <= window_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    participants <= taking_part;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_frame_start <= 1'b0;
      align_release <= '0;
      left_out <= 1'b0;
    end else begin
      align_frame_start <= starting;
      align_release <= starting ? taking_part : '0;
      left_out <= starting && (antenna_enable & ~taking_part) != '0;
    end
  end

  // Count frames modulo 4
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame <= 2'd3;
    end else if (align_frame_start) begin
      frame <= frame + 2'd1;
    end
  end

  // Flag aligned antennas that reach their marker on another tick
  assign aligned_rise = holding_rise & antenna_enable & aligned;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_seen <= 1'b0;
      same_tick <= 1'b0;
      slip <= 1'b0;
    end else begin
      slip <= aligned_rise != '0 && first_seen && (!same_tick || align_tick);
      if (align_frame_start) begin
        first_seen <= 1'b0;
      end else if (aligned_rise != '0) begin
        first_seen <= 1'b1;
      end
      if (aligned_rise != '0 && !first_seen) begin
        same_tick <= 1'b1;
      end else if (align_tick) begin
        same_tick <= 1'b0;
      end
    end
  end

  // Follow the samples from the frame start to the next window
  // Samples are counted in the cycle after their tick, when the frame number
  // and the settings of a new frame are already in place.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sample_cycle <= 1'b0;
    end else begin
      sample_cycle <= align_tick;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else if (window_opening) begin
      running <= 1'b0;
    end else if (align_frame_start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (align_frame_start) begin
      sample_carrier <= 1'b0;
    end else if (running && sample_cycle) begin
      sample_carrier <= two_carriers && !sample_carrier;
    end
  end

  assign sample[0] = running && sample_cycle && !sample_carrier;
  assign sample[1] = running && sample_cycle && sample_carrier;

  ofe_symbol_ctrl_timing u_timing_c0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .frame_start  (align_frame_start),
    .sample       (sample[0]),
    .size         (size_c0),
    .cp_normal    (cp_normal_c0),
    .cp_extra     (cp_extra_c0),
    .half_symbols (half_symbols_c0),
    .symbol_start (symbol_start[0]),
    .symbol       (symbol[0])
  );

  ofe_symbol_ctrl_timing u_timing_c1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .frame_start  (align_frame_start),
    .sample       (sample[1]),
    .size         (size_c1),
    .cp_normal    (cp_normal_c1),
    .cp_extra     (cp_extra_c1),
    .half_symbols (half_symbols_c1),
    .symbol_start (symbol_start[1]),
    .symbol       (symbol[1])
  );

  // Queue a search at each symbol start
  assign search_start = !search_busy && search_pending != '0;
  assign start_carrier = !search_pending[0];
  assign start_count = start_carrier ? phase_count_c1 : phase_count_c0;
  assign start_empty = start_count == '0;

  always_ff @(posedge core_clk) begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (!core_rst_n) begin
        search_pending[carrier] <= 1'b0;
      end else if (symbol_start[carrier]) begin
        search_pending[carrier] <= 1'b1;
      end else if (search_start && start_carrier == 1'(carrier)) begin
        search_pending[carrier] <= 1'b0;
      end
    end
  end

  // Run one search at a time, carrier 0 first
  // Only the entries counted at the start are searched, so a search ends
  // within 20 cycles even while the queue is being written, and a waiting
  // carrier 1 search still ends within 64 cycles of its prefix.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_busy <= 1'b0;
    end else if (search_start && !start_empty) begin
      search_busy <= 1'b1;
    end else if (search_done) begin
      search_busy <= 1'b0;
    end
  end

  // Read ahead one entry per cycle from the head
  // Reads past the end of a search are thrown away, and their addresses are
  // never the tail, because they lie inside the entries counted at the start.
  assign read_now = search_busy && read_left != '0;

  always_ff @(posedge core_clk) begin
    if (search_start) begin
      search_carrier <= start_carrier;
      search_symbol <= symbol[start_carrier];
      search_frame <= frame;
      read_pointer <= head[start_carrier];
      read_left <= start_count;
    end else if (read_now) begin
      read_pointer <= read_pointer + 4'd1;
      read_left <= read_left - 5'd1;
    end
  end

  assign phase_read = read_now;
  assign phase_read_address = {search_carrier, read_pointer};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= read_now && !search_done;
      data_valid <= read_valid && !search_done;
      result_valid <= data_valid && !search_done;
    end
  end

  // Register the entry straight from the table
  always_ff @(posedge core_clk) begin
    read_last <= read_left == 5'd1;
    data_last <= read_last;
    entry_frame <= phase_read_data[28:27];
    entry_symbol <= phase_read_data[26:16];
    entry_phase <= phase_read_data[15:0];
  end

  // Compare it with the symbol
  assign frame_difference = entry_frame - search_frame;

  always_ff @(posedge core_clk) begin
    result_last <= data_last;
    result_match <= frame_difference == 2'd0 && entry_symbol == search_symbol;
    result_stale <= frame_difference[1] || (frame_difference == 2'd0 && entry_symbol < search_symbol);
    result_phase <= entry_phase;
  end

  // Pop matches and stale entries
  assign entry_taken = result_valid && (result_match || result_stale);
  assign search_done = result_valid && (result_match || !result_stale || result_last);
  assign phase_pop = {entry_taken && search_carrier, entry_taken && !search_carrier};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head[0] <= '0;
      head[1] <= '0;
    end else if (entry_taken) begin
      head[search_carrier] <= head[search_carrier] + 4'd1;
    end
  end

  // Hold the phase of each carrier until its next search ends
  assign missed = (search_start && start_empty) || (search_done && !result_match);
  assign missed_carrier = search_busy ? search_carrier : start_carrier;

  always_ff @(posedge core_clk) begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (!core_rst_n) begin
        phase[carrier] <= '0;
        marked[carrier] <= 1'b0;
        underflow[carrier] <= 1'b0;
      end else begin
        underflow[carrier] <= missed && missed_carrier == 1'(carrier);
        if (search_done && result_match && search_carrier == 1'(carrier)) begin
          phase[carrier] <= result_phase;
          marked[carrier] <= 1'b0;
        end else if (missed && missed_carrier == 1'(carrier)) begin
          phase[carrier] <= '0;
          marked[carrier] <= 1'b1;
        end
      end
    end
  end

  assign sym_phase_c0 = phase[0];
  assign sym_phase_c1 = phase[1];
  assign sym_marked_c0 = marked[0];
  assign sym_marked_c1 = marked[1];

endmodule
