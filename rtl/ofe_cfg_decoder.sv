// Configuration decoder

module ofe_cfg_decoder
  import ofe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,
  input  logic        frame_start,
  output logic        two_carriers,
  output logic [7:0]  antenna_enable,
  output logic [1:0]  size_c0,
  output logic [1:0]  size_c1,
  output logic [8:0]  cp_normal_c0,
  output logic [8:0]  cp_normal_c1,
  output logic [6:0]  cp_extra_c0,
  output logic [6:0]  cp_extra_c1,
  output logic [5:0]  half_symbols_c0,
  output logic [5:0]  half_symbols_c1,
  input  logic        phase_read,
  input  logic [4:0]  phase_read_address,
  output logic [45:0] phase_read_data,
  input  logic [1:0]  phase_pop,
  output logic [4:0]  phase_count_c0,
  output logic [4:0]  phase_count_c1,
  input  logic [7:0]  aligned,
  input  logic [7:0]  lost,
  input  logic        left_out,
  input  logic [1:0]  underflow,
  input  logic        slip,
  input  logic [7:0]  drop,
  output logic [7:0]  cfg_aligned,
  output logic [7:0]  cfg_flags,
  output logic [15:0] cfg_drop_count
);

  typedef struct packed {
    logic            two_carriers;
    logic [7:0]      antenna_enable;
    logic [1:0][1:0] size;
    logic [1:0][8:0] cp_normal;
    logic [1:0][6:0] cp_extra;
    logic [1:0][5:0] half_symbols;
  } settings_t;

  // Sustained workload, carrier 1 listed first in each pair
  localparam settings_t RESET_SETTINGS = {
    1'b0,
    8'hff,
    SIZE_2048, SIZE_4096,
    9'd144, 9'd288,
    7'd32, 7'd64,
    6'd14, 6'd14
  };

  localparam logic [3:0] CODE_NUMEROLOGY = 4'd1;
  localparam logic [3:0] CODE_LAYOUT = 4'd2;
  localparam logic [3:0] CODE_COMMIT = 4'd3;
  localparam logic [3:0] CODE_CLEAR = 4'd4;
  localparam logic [4:0] QUEUE_FULL = 5'd16;

  // Shortest prefix of symbol 0 that lets the trim after a frame start read
  // a participant down from DESKEW_DEPTH - 2 entries, the fullest buffer that
  // a frame start allows, to the release margin of 4 entries. The trim reads
  // a prefix sample of symbol 0 in each extra read and in each tick between
  // two of them, and keeps the last 8 samples of that prefix (with two
  // carriers, the samples of both count, and the shorter prefix sets the
  // limit). A commit with a shorter prefix is rejected.
  localparam int PREFIX_ONE = 2 * (DESKEW_DEPTH - 6) + 8;
  localparam int PREFIX_TWO = DESKEW_DEPTH - 2;

  logic        ready;
  logic        ready_taken;
  logic        valid_taken;
  logic        commit_taken;
  logic [31:0] word;
  logic        word_valid;

  logic        is_phase;
  logic        numerology_ok;
  logic        layout_ok;
  logic        commit_ok;
  logic        clear_ok;
  logic        word_ignored;
  logic        commit_accepted;
  logic        commit_rejected;
  logic        clear_status;

  settings_t   staged;
  logic [1:0]  staged_large;
  logic        staged_enabled;
  logic        staged_short_one;
  logic [1:0]  staged_short_two;
  logic [9:0]  word_prefix;
  logic        staged_ok;
  settings_t   pending;
  settings_t   pending_next;
  logic        pending_valid;
  settings_t   active;

  logic        entry_carrier;
  logic        entry_write;
  logic        entry_dropped;
  logic [3:0]  tail [2];
  logic [4:0]  count [2];

  logic [7:0]  events;
  logic [7:0]  events_seen;
  logic        clear_seen;
  logic [7:0]  drop_seen;
  logic [7:0]  flags;
  logic [7:0]  flags_next;
  logic [3:0]  drop_events;
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [15:0] drop_base;
  logic [16:0] drop_sum;
  logic [7:0]  aligned_enabled;

  // Register the incoming word
  // The word arrives late in the cycle from outside the block, so it goes
  // straight into a flop and is decoded one cycle after it is taken.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      ready_taken <= 1'b0;
    end else begin
      ready <= 1'b1;
      ready_taken <= ready;
    end
  end

  always_ff @(posedge core_clk) begin
    word <= cfg_data;
    valid_taken <= cfg_valid;
  end

  // Recognize a commit on the way in
  // A commit decoded in the frame start cycle must reach the active settings,
  // which are placed across the die, in that same cycle. It is therefore
  // decoded ahead of its flop, where the input path has ample slack.
  always_ff @(posedge core_clk) begin
    commit_taken <= cfg_valid && cfg_data == {CODE_COMMIT, 28'd0};
  end

  assign word_valid = valid_taken && ready_taken;

  // Decode the packet on the way in
  // The decode used to follow the word's flop and sat ahead of the staged
  // settings, which are placed away from the decoder. Taking it from the
  // input, beside the word, leaves that path its fanout and wires only.
  // A numerology word needs a normal CP of at least 8 and at least one symbol
  // per half subframe.
  always_ff @(posedge core_clk) begin
    is_phase <= cfg_data[31:30] == 2'b11;
    numerology_ok <= cfg_data[31:28] == CODE_NUMEROLOGY
                  && cfg_data[26:25] != 2'd3
                  && cfg_data[24:19] != '0
                  && cfg_data[8:3] != '0
                  && cfg_data[2:0] == '0;
    layout_ok <= cfg_data[31:28] == CODE_LAYOUT && cfg_data[18:0] == '0;
    commit_ok <= cfg_data[31:28] == CODE_COMMIT && cfg_data[27:0] == '0;
    clear_ok <= cfg_data[31:28] == CODE_CLEAR && cfg_data[27:0] == '0;
  end

  assign word_ignored = word_valid && !(is_phase || numerology_ok || layout_ok || commit_ok || clear_ok);
  assign clear_status = word_valid && clear_ok;

  // Check the staged copy on a commit
  assign staged_ok = !(staged.two_carriers && staged_large != '0)
                  && !(staged.two_carriers ? staged_short_two != '0 : staged_short_one)
                  && staged_enabled;
  assign commit_accepted = commit_taken && ready_taken && staged_ok;
  assign commit_rejected = word_valid && commit_ok && !staged_ok;

  // Write the staged settings
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged <= RESET_SETTINGS;
    end else if (word_valid && numerology_ok && word[27]) begin
      staged.size[1] <= word[26:25];
      staged.cp_normal[1] <= word[24:16];
      staged.cp_extra[1] <= word[15:9];
      staged.half_symbols[1] <= word[8:3];
    end else if (word_valid && numerology_ok) begin
      staged.size[0] <= word[26:25];
      staged.cp_normal[0] <= word[24:16];
      staged.cp_extra[0] <= word[15:9];
      staged.half_symbols[0] <= word[8:3];
    end else if (word_valid && layout_ok) begin
      staged.antenna_enable <= word[27:20];
      staged.two_carriers <= word[19];
    end
  end

  // Keep the commit checks of the staged copy beside the commit decode
  // The prefix of symbol 0 is normal CP plus long CP extra. With one carrier
  // only carrier 0's counts.
  assign word_prefix = {1'b0, word[24:16]} + {3'd0, word[15:9]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_large <= 2'b01;
      staged_short_one <= 1'b0;
      staged_short_two <= 2'b00;
      staged_enabled <= 1'b1;
    end else if (word_valid && numerology_ok) begin
      staged_large[word[27]] <= word[26:25] == SIZE_4096;
      if (!word[27]) begin
        staged_short_one <= word_prefix < 10'(PREFIX_ONE);
      end
      staged_short_two[word[27]] <= word_prefix < 10'(PREFIX_TWO);
    end else if (word_valid && layout_ok) begin
      staged_enabled <= word[27:20] != '0;
    end
  end

  // Keep a copy of the last accepted commit
  assign pending_next = commit_accepted ? staged : pending;

  always_ff @(posedge core_clk) begin
    pending <= pending_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (commit_accepted) begin
      pending_valid <= 1'b1;
    end else if (frame_start) begin
      pending_valid <= 1'b0;
    end
  end

  // Apply it on the frame start
  // A commit decoded in the frame start cycle was taken in the cycle before,
  // so it goes straight to the active settings.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= RESET_SETTINGS;
    end else if (frame_start && (pending_valid || commit_accepted)) begin
      active <= pending_next;
    end
  end

  assign two_carriers = active.two_carriers;
  assign antenna_enable = active.antenna_enable;
  assign size_c0 = active.size[0];
  assign size_c1 = active.size[1];
  assign cp_normal_c0 = active.cp_normal[0];
  assign cp_normal_c1 = active.cp_normal[1];
  assign cp_extra_c0 = active.cp_extra[0];
  assign cp_extra_c1 = active.cp_extra[1];
  assign half_symbols_c0 = active.half_symbols[0];
  assign half_symbols_c1 = active.half_symbols[1];

  // Append phase entries at the tail
  assign entry_carrier = word[29];
  assign entry_write = word_valid && is_phase && count[entry_carrier] != QUEUE_FULL;
  assign entry_dropped = word_valid && is_phase && count[entry_carrier] == QUEUE_FULL;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tail[0] <= '0;
      tail[1] <= '0;
    end else if (entry_write) begin
      tail[entry_carrier] <= tail[entry_carrier] + 4'd1;
    end
  end

  // Count the entries of each queue
  always_ff @(posedge core_clk) begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (!core_rst_n) begin
        count[carrier] <= '0;
      end else if (entry_write && entry_carrier == 1'(carrier) && !phase_pop[carrier]) begin
        count[carrier] <= count[carrier] + 5'd1;
      end else if (phase_pop[carrier] && !(entry_write && entry_carrier == 1'(carrier))) begin
        count[carrier] <= count[carrier] - 5'd1;
      end
    end
  end

  assign phase_count_c0 = count[0];
  assign phase_count_c1 = count[1];

  ofe_regfile_32x46 u_phase_table (
    .clk           (core_clk),
    .write         (entry_write),
    .write_address ({entry_carrier, tail[entry_carrier]}),
    .write_data    ({17'd0, word[28:0]}),
    .read          (phase_read),
    .read_address  (phase_read_address),
    .read_data     (phase_read_data)
  );

  // Collect the sticky flags
  assign events = {slip,
                   commit_rejected,
                   left_out || (lost & active.antenna_enable) != '0,
                   drop != '0,
                   underflow[1],
                   underflow[0],
                   entry_dropped,
                   word_ignored};

  // Register the events and the clear
  // They come from all over the die, so they are taken first and counted in
  // the next cycle. An event and a clear in one cycle stay together.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events_seen <= '0;
      clear_seen <= 1'b0;
      drop_seen <= '0;
    end else begin
      events_seen <= events;
      clear_seen <= clear_status;
      drop_seen <= drop;
    end
  end

  assign flags_next = clear_seen ? events_seen : flags | events_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flags <= '0;
    end else begin
      flags <= flags_next;
    end
  end

  // Count dropped symbols, saturating
  always_comb begin
    drop_events = '0;
    for (int ring = 0; ring < 8; ring++) begin
      drop_events = drop_events + {3'd0, drop_seen[ring]};
    end
  end

  assign drop_base = clear_seen ? '0 : drop_count;
  assign drop_sum = {1'b0, drop_base} + {13'd0, drop_events};
  assign drop_count_next = drop_sum[16] ? '1 : drop_sum[15:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count_next;
    end
  end

  // Drive the status ports from their own flops
  // These are twins of the internal flops above, kept in a module of their
  // own so that synthesis does not merge them, because a port flop must
  // drive nothing but its port.
  ofe_feed_register #(
    .WIDTH (25)
  ) u_status_ports (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({1'b1, flags_next, drop_count_next}),
    .q     ({cfg_ready, cfg_flags, cfg_drop_count})
  );

  // Report enabled antennas that are aligned
  // The port flop takes a registered copy, so that it can sit by its port
  // rather than between the partitions and the settings.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aligned_enabled <= '0;
      cfg_aligned <= '0;
    end else begin
      aligned_enabled <= aligned & active.antenna_enable;
      cfg_aligned <= aligned_enabled;
    end
  end

endmodule
