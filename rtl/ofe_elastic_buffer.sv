// Lane-to-core elastic buffer

module ofe_elastic_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_valid,
  input  logic [31:0] lane_iq,
  input  logic        lane_carrier,
  input  logic        lane_marker,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        lane_clear,
  output logic        read_valid,
  output logic [33:0] read_data
);

  logic        lane_rst_n_sync;
  logic        lane_reset;
  logic        core_reset;
  logic        core_reset_lane;
  logic        acknowledge;
  logic        acknowledge_lane;
  logic        request;
  logic        request_core;
  logic        lane_stop;
  logic        lane_hold;
  logic        pointer_free;
  logic        pointer_cleared;
  logic        input_valid;
  logic [33:0] input_data;
  logic [33:0] entry [8];
  logic        lane_full;
  logic        lane_write;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_lane;
  logic        core_clear;
  logic        core_read;
  logic        read_clk;

  // Lane side

  ofe_reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .rst_n_async (lane_rst_n),
    .rst_n_sync  (lane_rst_n_sync)
  );

  assign lane_reset = !lane_rst_n_sync;

  // Register the lane inputs
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    input_data <= {lane_marker, lane_carrier, lane_iq};
  end

  // Bring the core reset and the acknowledge into the lane domain
  ofe_sync #(
    .WIDTH (2)
  ) u_core_to_lane (
    .clk   (lane_clk),
    .clear (1'b0),
    .d     ({core_reset, acknowledge}),
    .q     ({core_reset_lane, acknowledge_lane})
  );

  assign lane_stop = lane_reset || core_reset_lane;

  // The write pointer may only be zeroed while the core side ignores it.
  // The core acknowledges the request toggle only while it sees the hold, so
  // a matching acknowledge shows that it has stopped reading. A core reset
  // gives the same guarantee, because it lasts far longer than the crossing.
  assign pointer_free = lane_hold && (acknowledge_lane == request || core_reset_lane);

  // Hold the buffer and toggle the request once per hold
  // A toggle rather than a level lets a second lane reset right after the
  // first be answered without waiting for the first answer to fall.
  always_ff @(posedge lane_clk) begin
    if (core_reset_lane) begin
      lane_hold <= 1'b1;
      request <= 1'b0;
    end else if (!lane_hold) begin
      if (lane_reset) begin
        lane_hold <= 1'b1;
        request <= !request;
      end
    end else if (!lane_reset && (pointer_free || pointer_cleared)) begin
      lane_hold <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pointer_free) begin
      pointer_cleared <= 1'b1;
    end else if (!lane_hold) begin
      pointer_cleared <= 1'b0;
    end
  end

  // Write one entry per valid sample
  assign lane_full = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign lane_write = input_valid && !lane_hold && !lane_stop && !lane_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (pointer_free) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (lane_write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_write) begin
      entry[write_binary[2:0]] <= input_data;
    end
  end

  ofe_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (lane_clk),
    .clear (lane_hold),
    .d     (read_gray),
    .q     (read_gray_lane)
  );

  // Core side

  // Launch the core reset from a local flop into the lane synchronizer
  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  ofe_sync #(
    .WIDTH (2)
  ) u_lane_to_core (
    .clk   (core_clk),
    .clear (1'b0),
    .d     ({lane_hold, request}),
    .q     ({lane_clear, request_core})
  );

  // Answer the request seen while the hold is visible
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (lane_clear) begin
      acknowledge <= request_core;
    end
  end

  assign core_clear = !core_rst_n || lane_clear;

  ofe_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (core_clk),
    .clear (core_clear),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Read as soon as the synchronized pointer shows an entry
  // The entry was written on the edge that launched the pointer, so it has
  // been stable for two core cycles when the pointer arrives.
  assign core_read = !core_clear && (write_gray_core != read_gray);
  assign read_binary_next = read_binary + 4'd1;

  // Zero the read pointer only while the lane side holds, since the hold
  // clears the lane's copy of the pointer. A core reset alone stops the reads
  // but leaves the pointer until the lane has answered.
  always_ff @(posedge core_clk) begin
    if (lane_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (core_read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= core_read;
    end
  end

  ofe_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (core_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= entry[read_binary[2:0]];
  end

endmodule
