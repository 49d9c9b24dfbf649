// Symbol ring

module ofe_ring
  import ofe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        two_carriers,
  input  logic [1:0]  size_c0,
  input  logic [1:0]  size_c1,
  input  logic [1:0]  frame,
  input  logic        ring_valid,
  input  logic [31:0] ring_iq,
  input  logic        ring_carrier,
  input  logic        ring_first,
  input  logic        ring_last,
  input  logic [10:0] ring_symbol,
  input  logic        ring_marked,
  input  logic        ring_abort,
  output logic        drop,
  output logic [1:0]  ready,
  output logic [1:0]  layout_size_c0,
  output logic [1:0]  layout_size_c1,
  input  logic [1:0]  grant,
  input  logic        start,
  output logic        read_valid,
  output logic        read_first,
  output logic [31:0] read_iq,
  output logic        read_carrier,
  output logic [1:0]  read_size,
  output logic [10:0] read_symbol,
  output logic [1:0]  read_frame,
  output logic        read_marked
);

  localparam int SLOTS = 8;
  localparam int BANKS = 4;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    READY,
    GRANTED
  } slot_state_t;

  // Word address of a slot
  // Carrier 1 slots are numbered 4 to 7 and start at word 512.
  function automatic logic [9:0] slot_base(input logic [2:0] slot, input logic carrier, input logic [1:0] size);
    logic [9:0] index;
    index = {7'd0, !carrier && slot[2], slot[1:0]};
    return {carrier, 9'd0} | (index << (7 + size));
  endfunction

  logic              layout_two_carriers;
  logic [1:0]        layout_size [CARRIERS];
  logic [2:0]        slot_wrap [CARRIERS];
  logic              layout_change;
  logic              all_free;

  slot_state_t       state [SLOTS];
  logic [13:0]       slot_tag [SLOTS];
  logic [SLOTS-1:0]  slot_ready;
  logic [SLOTS-1:0]  slot_carrier;

  logic [2:0]        write_slot [CARRIERS];
  logic [2:0]        head_slot [CARRIERS];
  logic              filling [CARRIERS];
  logic [2:0]        lane [CARRIERS];
  logic [9:0]        word_address [CARRIERS];

  logic [2:0]        fill_slot;
  logic              accept;
  logic              take_first;
  logic              take;
  logic [2:0]        position;
  logic [9:0]        current_address;
  logic              word_end;

  logic              pack_low_clk;
  logic              pack_high_clk;
  logic              sample_clk;
  logic [223:0]      pack_low;
  logic [223:0]      pack_high;
  logic [31:0]       write_sample;
  logic              write_pending;
  logic              write_carrier;
  logic              write_last;
  logic [9:0]        write_address;
  logic              write_done;
  logic [2:0]        complete_slot;
  logic              complete;

  logic [1:0]        grant_held;
  logic              grant_take;
  logic              grant_carrier;
  logic [2:0]        grant_slot;
  logic [2:0]        pending_slot;
  logic              pending_carrier;

  logic              reading;
  logic [2:0]        phase;
  logic [2:0]        reader_slot;
  logic              reader_carrier;
  logic [1:0]        reader_size;
  logic [9:0]        read_address;
  logic              first_word;
  logic              last_word;
  logic              read_strobe;
  logic              read_done;

  logic              serial_valid;
  logic              serial_first;
  logic [7:0]        serial_lane;
  logic [BANKS-1:0]  serial_bank;
  logic [31:0]       lane_sample;
  logic              read_clk;

  logic [BANKS-1:0]  bank_read;
  logic [BANKS-1:0]  bank_write;
  logic [255:0]      bank_data [BANKS];

  // Adopt a new layout once every slot is free
  // Until then every new symbol is dropped. Carrier 1 sizes count only with
  // two carriers.
  assign layout_change = two_carriers != layout_two_carriers
                      || size_c0 != layout_size[0]
                      || (two_carriers && size_c1 != layout_size[1]);

  always_comb begin
    all_free = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      all_free = all_free && state[i] == FREE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      layout_two_carriers <= 1'b0;
      layout_size[0] <= SIZE_4096;
      layout_size[1] <= SIZE_2048;
    end else if (layout_change && all_free) begin
      layout_two_carriers <= two_carriers;
      layout_size[0] <= size_c0;
      layout_size[1] <= size_c1;
    end
  end

  assign layout_size_c0 = layout_size[0];
  assign layout_size_c1 = layout_size[1];

  // Mask the slot numbers of each carrier
  assign slot_wrap[0] = layout_two_carriers ? 3'(3 >> layout_size[0]) : 3'(7 >> layout_size[0]);
  assign slot_wrap[1] = 3'(3 >> layout_size[1]);

  // Decide on each incoming sample
  assign fill_slot = write_slot[ring_carrier];
  assign accept = !layout_change && state[fill_slot] == FREE;
  assign take_first = ring_valid && !ring_abort && ring_first && accept;
  assign take = take_first || (ring_valid && !ring_abort && !ring_first && filling[ring_carrier]);
  assign position = ring_first ? 3'd0 : lane[ring_carrier];
  assign current_address = ring_first ? slot_base(fill_slot, ring_carrier, layout_size[ring_carrier]) : word_address[ring_carrier];
  assign word_end = take && position == 3'd7;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= ring_valid && !ring_abort && ring_first && !accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || ring_abort) begin
      filling[0] <= 1'b0;
      filling[1] <= 1'b0;
    end else if (ring_valid && (ring_first || filling[ring_carrier])) begin
      filling[ring_carrier] <= (!ring_first || accept) && !ring_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      lane[ring_carrier] <= position + 3'd1;
      word_address[ring_carrier] <= current_address + {9'd0, word_end};
    end
  end

  // Pack seven samples, the eighth waits with the write
  // Words of the lower two banks pack in one register and words of the
  // upper two in the other, so no bank needs a select on its write data.
  ofe_clock_gate u_pack_low_gate (
    .clk         (core_clk),
    .enable      (take && !word_end && !current_address[9]),
    .test_enable (scan_en),
    .gated_clk   (pack_low_clk)
  );

  always_ff @(posedge pack_low_clk) begin
    pack_low <= {ring_iq, pack_low[223:32]};
  end

  ofe_clock_gate u_pack_high_gate (
    .clk         (core_clk),
    .enable      (take && !word_end && current_address[9]),
    .test_enable (scan_en),
    .gated_clk   (pack_high_clk)
  );

  always_ff @(posedge pack_high_clk) begin
    pack_high <= {ring_iq, pack_high[223:32]};
  end

  ofe_clock_gate u_sample_gate (
    .clk         (core_clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    write_sample <= ring_iq;
    write_address <= current_address;
    write_carrier <= ring_carrier;
    write_last <= ring_last;
  end

  // Hold the word until its bank is not being read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
    end else if (word_end) begin
      write_pending <= 1'b1;
    end else if (write_done) begin
      write_pending <= 1'b0;
    end
  end

  assign write_done = |bank_write;
  assign complete_slot = write_slot[write_carrier];
  assign complete = write_done && write_last && !ring_abort && state[complete_slot] == FILLING;

  // Record the tag of each accepted symbol
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_tag
    logic        tag_clk;
    logic [13:0] tag;

    ofe_clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      (take_first && fill_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= {ring_symbol, frame, ring_marked};
    end

    assign slot_tag[i] = tag;
  end

  // Register the grant beside the ring, the input select does the same
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_held <= 2'b00;
    end else if (!stall) begin
      grant_held <= grant;
    end
  end

  // Take a grant for the oldest ready slot of the carrier
  assign grant_take = |grant_held && !stall;
  assign grant_carrier = grant_held[1];
  assign grant_slot = head_slot[grant_carrier];

  always_ff @(posedge core_clk) begin
    if (grant_take) begin
      pending_slot <= grant_slot;
      pending_carrier <= grant_carrier;
    end
  end

  // Move the write and grant pointers around each carrier's circle
  for (genvar c = 0; c < CARRIERS; c++) begin : g_pointer
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || (layout_change && all_free)) begin
        write_slot[c] <= 3'(4 * c);
        head_slot[c] <= 3'(4 * c);
      end else begin
        if (complete && write_carrier == 1'(c)) begin
          write_slot[c] <= 3'(4 * c) | ((write_slot[c] + 3'd1) & slot_wrap[c]);
        end
        if (grant_take && grant_carrier == 1'(c)) begin
          head_slot[c] <= 3'(4 * c) | ((head_slot[c] + 3'd1) & slot_wrap[c]);
        end
      end
    end
  end

  // Step the slot states
  // A loss of alignment returns only the filling slots, and wins over a
  // completing write in the same cycle.
  for (genvar i = 0; i < SLOTS; i++) begin : g_state
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        state[i] <= FREE;
      end else begin
        if (take_first && fill_slot == 3'(i)) begin
          state[i] <= FILLING;
        end
        if (complete && complete_slot == 3'(i)) begin
          state[i] <= READY;
        end
        if (grant_take && grant_slot == 3'(i)) begin
          state[i] <= GRANTED;
        end
        if (read_done && reader_slot == 3'(i)) begin
          state[i] <= FREE;
        end
        if (ring_abort && state[i] == FILLING) begin
          state[i] <= FREE;
        end
      end
    end

    assign slot_ready[i] = state[i] == READY;
    assign slot_carrier[i] = layout_two_carriers && i >= 4;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 2'b00;
    end else begin
      ready[0] <= |(slot_ready & ~slot_carrier);
      ready[1] <= |(slot_ready & slot_carrier);
    end
  end

  // Read one word every eight cycles from the start
  assign reader_size = layout_size[reader_carrier];
  assign last_word = &read_address[6:0]
                  && (reader_size == SIZE_1024 || read_address[7])
                  && (reader_size != SIZE_4096 || read_address[8]);
  assign read_strobe = reading && phase == 3'd0 && !stall;
  assign read_done = read_strobe && last_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
    end else if (!stall) begin
      if (start) begin
        reading <= 1'b1;
      end else if (read_done) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      if (start) begin
        phase <= 3'd0;
        reader_slot <= pending_slot;
        reader_carrier <= pending_carrier;
        read_address <= slot_base(pending_slot, pending_carrier, layout_size[pending_carrier]);
        first_word <= 1'b1;
      end else if (reading) begin
        phase <= phase + 3'd1;
        if (phase == 3'd0) begin
          read_address <= read_address + 10'd1;
          first_word <= 1'b0;
        end
      end
    end
  end

  // Banks, reads first
  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    assign bank_read[m] = read_strobe && read_address[9:8] == 2'(m);
    assign bank_write[m] = write_pending && write_address[9:8] == 2'(m) && !bank_read[m];

    ofe_sram_256x256 u_sram (
      .clk        (core_clk),
      .enable     (bank_read[m] || bank_write[m]),
      .write      (!bank_read[m]),
      .address    (bank_read[m] ? read_address[7:0] : write_address[7:0]),
      .write_data ({write_sample, m < 2 ? pack_low : pack_high}),
      .read_data  (bank_data[m])
    );
  end

  // Serialize the word held on the bank output
  // The macro holds its read data until the next read, so each lane is
  // taken from the bank output in turn instead of a copy of the word. Bank
  // and lane are kept one-hot, so a single AND-OR is the only logic between
  // the macro output and read_iq.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      serial_valid <= 1'b0;
      serial_lane <= 8'd1;
    end else if (!stall) begin
      serial_valid <= read_strobe || (serial_valid && !serial_lane[7]);
      if (serial_valid) begin
        serial_lane <= {serial_lane[6:0], serial_lane[7]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_strobe) begin
      serial_bank <= BANKS'(1) << read_address[9:8];
      serial_first <= first_word;
    end
  end

  always_comb begin
    lane_sample = '0;
    for (int m = 0; m < BANKS; m++) begin
      for (int j = 0; j < 8; j++) begin
        if (serial_bank[m] && serial_lane[j]) begin
          lane_sample = lane_sample | bank_data[m][j * 32 +: 32];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else if (!stall) begin
      read_valid <= serial_valid;
      read_first <= serial_valid && serial_first && serial_lane[0];
    end
  end

  ofe_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (serial_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_iq <= lane_sample;
  end

  // Tag of the symbol being read
  assign read_carrier = reader_carrier;
  assign read_size = reader_size;
  assign {read_symbol, read_frame, read_marked} = slot_tag[reader_slot];

endmodule
