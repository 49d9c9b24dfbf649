// Deskew buffer and frame alignment

module ofe_deskew
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_clear,
  input  logic        write_valid,
  input  logic [33:0] write_data,
  input  logic        align_tick,
  input  logic        align_frame_start,
  input  logic        align_release,
  input  logic        align_enable,
  output logic        align_holding,
  output logic        align_ready,
  output logic        align_deep,
  output logic        align_full,
  output logic        status_aligned,
  output logic        status_lost,
  output logic        read_valid,
  output logic [33:0] read_data,
  output logic        read_end
);

  localparam int INDEX_WIDTH = $clog2(DESKEW_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DESKEW_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DESKEW_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DESKEW_DEPTH);
  localparam logic [COUNT_WIDTH-1:0] READY_COUNT = COUNT_WIDTH'(RELEASE_MARGIN);
  localparam logic [COUNT_WIDTH-1:0] SURPLUS_COUNT = COUNT_WIDTH'(RELEASE_MARGIN + 1);
  // A marker held this long has waited the whole skew tolerance
  localparam logic [COUNT_WIDTH-1:0] DEEP_COUNT = COUNT_WIDTH'(DESKEW_DEPTH - 7);
  // Past this fill the frame start stops waiting for a rejoining antenna
  localparam logic [COUNT_WIDTH-1:0] NEAR_FULL_COUNT = COUNT_WIDTH'(DESKEW_DEPTH - 4);

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    HOLD   = 2'd1,
    READ   = 2'd2
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [33:0]            entry [DESKEW_DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   head_marker;
  logic                   empty;
  logic                   full;
  logic                   store;
  logic                   release_now;
  logic                   tick_read;
  logic                   reach_marker;
  logic                   underflow;
  logic                   overflow;
  logic                   left_out;
  logic                   lose;
  logic                   read_request;
  logic                   read_now;
  logic                   write_now;
  logic                   aligned_next;
  logic                   ready_next;
  logic                   read_clk;

  assign empty = count == '0;
  assign full = count == FULL_COUNT;

  // Discard everything ahead of a marker while searching
  assign store = write_valid && (state != SEARCH || (align_enable && write_data[33]));

  // Decide the read on this cycle
  assign release_now = align_frame_start && align_release && state == HOLD;
  assign tick_read = align_tick && state == READ;
  // Stop at a marker as soon as it reaches the head, not at the next tick, so
  // that the frame start can come on that tick and no tick goes unread. The
  // head bit is stale in the cycle after a read, hence the guard.
  assign reach_marker = state == READ && !empty && head_marker && !read_valid;
  assign underflow = tick_read && empty;
  assign read_request = release_now || (tick_read && !empty && !head_marker);

  // Collect every way of losing the lane
  assign overflow = store && full && !read_request;
  assign left_out = align_frame_start && (state == READ || (state == HOLD && !align_release));
  assign lose = lane_clear || !align_enable || overflow || underflow || left_out;

  assign read_now = read_request && !lose;
  assign write_now = store && !lose;

  always_comb begin
    state_next = state;
    if (lose) begin
      state_next = SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if (store) begin
            state_next = HOLD;
          end
        end
        HOLD: begin
          if (release_now) begin
            state_next = READ;
          end
        end
        READ: begin
          if (reach_marker) begin
            state_next = HOLD;
          end
        end
        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  always_comb begin
    count_next = count;
    if (lose) begin
      count_next = '0;
    end else if (write_now && !read_now) begin
      count_next = count + 1'b1;
    end else if (read_now && !write_now) begin
      count_next = count - 1'b1;
    end
  end

  // Only a release leaves Hold by reading, so the count grows by at most one.
  // While reading, ready tells the trim of the latency that one more entry
  // can be read without going below the release margin.
  assign ready_next = (state_next == HOLD && (count >= READY_COUNT || (count == READY_COUNT - 1'b1 && write_now)))
                   || (state_next == READ && count_next >= SURPLUS_COUNT);
  assign aligned_next = !lose && (status_aligned || release_now);

  // Register the marker bit of the head to keep the entry multiplexer out of
  // the decision. The value is one cycle late after a read, which is harmless
  // because the next decision comes with the next tick, ten cycles later. A
  // write into the empty buffer becomes the head at once and is taken directly.
  always_ff @(posedge clk) begin
    if (empty) begin
      head_marker <= write_data[33];
    end else begin
      head_marker <= entry[read_index][33];
    end
  end

  // Update the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      align_holding <= 1'b0;
      align_ready <= 1'b0;
      align_deep <= 1'b0;
      align_full <= 1'b0;
      status_aligned <= 1'b0;
      status_lost <= 1'b0;
      read_valid <= 1'b0;
      read_end <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      if (lose) begin
        write_index <= '0;
      end else if (write_now) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (lose) begin
        read_index <= '0;
      end else if (read_now) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      align_holding <= state_next == HOLD;
      align_ready <= ready_next;
      align_deep <= state_next == HOLD && count >= DEEP_COUNT;
      align_full <= state_next == HOLD && count >= NEAR_FULL_COUNT;
      status_aligned <= aligned_next;
      status_lost <= lose && status_aligned;
      read_valid <= read_now;
      read_end <= state == READ && (lose || reach_marker);
    end
  end

  // Write the entries through their own clock gates
  // An overflowing write lands on the head, which is harmless because the
  // same cycle flushes the buffer.
  for (genvar index = 0; index < DESKEW_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [33:0] stored;

    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_index == INDEX_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // Register the head for the scheduler
  ofe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= entry[read_index];
  end

endmodule
