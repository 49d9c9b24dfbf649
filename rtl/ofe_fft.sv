// Shared FFT

module ofe_fft (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        in_valid,
  input  logic [31:0] in_iq,
  input  logic [1:0]  in_size,
  input  logic        in_first,
  input  logic [17:0] in_tag,
  output logic        twiddle_ready,
  output logic        out_valid,
  output logic [31:0] out_iq,
  output logic [11:0] out_index,
  output logic        out_first,
  output logic        out_last,
  output logic [17:0] out_tag
);

  import ofe_pkg::*;

  // A point's time is the cycle, counted from a symbol's first sample at
  // the input port, in which the point's position counter holds 0. Its start
  // event comes one cycle earlier.
  localparam int MULTIPLY_CYCLES = 6;

  function automatic int span(input int s);
    return 1 << (12 - s);
  endfunction

  function automatic int lookahead(input int s);
    return s == 2 ? 5 : 4;
  endfunction

  function automatic int input_time(input int s);
    int t;
    t = 1;
    for (int k = 1; k < s; k++) begin
      t = t + span(k) + 1;
      if (k % 2 == 0) begin
        t = t + MULTIPLY_CYCLES;
      end
    end
    return t;
  endfunction

  function automatic int output_time(input int s);
    return input_time(s) + span(s) + 1;
  endfunction

  function automatic int coefficient_time(input int s);
    return output_time(s) - lookahead(s);
  endfunction

  localparam int LATENCY = output_time(12);

  // one queue entry for each symbol start within the latency
  localparam int QUEUE_DEPTH = (LATENCY + 1023) / 1024;

  logic        stall;
  logic        symbol_start;
  logic        busy;
  logic [12:0] busy_count;
  logic        busy_next;
  logic        run_next;
  logic        run_table;
  logic        input_clk;
  logic [31:0] input_sample;
  logic [12:1] stage_start;
  logic [12:1] coefficient_start;
  logic [31:0] stage_in [1:13];
  logic [31:0] stage_out [1:12];
  logic        output_start;
  logic [7:0]  table_read_address;
  logic [63:0] table_read_data;
  logic [31:0] entry_512;
  logic        table_write;
  logic [7:0]  table_write_address;
  logic [63:0] table_write_data;

  // register the FIFO's stop flag beside the FFT
  ofe_feed_register #(
    .WIDTH (1)
  ) u_stall (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stop),
    .q     (stall)
  );

  assign symbol_start = in_valid && in_first && !stall;

  // clock the datapath while a sample is in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_count <= '0;
    end else if (!stall) begin
      if (in_valid) begin
        busy_count <= 13'(LATENCY);
      end else if (busy) begin
        busy_count <= busy_count - 1'b1;
      end
    end
  end

  assign busy = busy_count != '0;

  // Decide one cycle ahead whether the datapath runs. Every clock gate and
  // SRAM delay takes its own registered copy, placed beside it, because one
  // enable cannot cross the north band ahead of a gate's early clock. The
  // copies' own reset stands for the core reset, which is left out of
  // run_next to keep it off this path.
  assign busy_next = stall ? busy : in_valid || busy_count > 13'd1;
  assign run_next = busy_next && !stop;

  ofe_feed_register #(
    .WIDTH (1)
  ) u_run_table (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (run_next),
    .q     (run_table)
  );

  // register the input sample
  ofe_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (in_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_sample <= in_iq;
  end

  assign stage_in[1] = input_sample;

  // queue the size and tag of every symbol in flight
  logic [19:0] queue [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  stage_pointer;
  logic [2:0]  coefficient_pointer;
  logic [2:0]  output_pointer;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (symbol_start) begin
      queue[write_pointer] <= {in_size, in_tag};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      stage_pointer <= '0;
      coefficient_pointer <= '0;
      output_pointer <= '0;
    end else if (!stall) begin
      if (symbol_start) begin
        write_pointer <= advance(write_pointer);
      end
      if (stage_start[2]) begin
        stage_pointer <= advance(stage_pointer);
      end
      if (coefficient_start[2]) begin
        coefficient_pointer <= advance(coefficient_pointer);
      end
      if (output_start) begin
        output_pointer <= advance(output_pointer);
      end
    end
  end

  // chain the stages, a twiddle multiplier after each even one
  assign stage_start[1] = symbol_start;

  for (genvar s = 1; s <= 12; s++) begin : g_stage
    logic [1:0] size;
    logic       run_stage;

    ofe_feed_register #(
      .WIDTH (1)
    ) u_run (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (run_next),
      .q     (run_stage)
    );

    if (s == 1) begin : g_first
      assign size = in_size;
    end else if (s == 2) begin : g_second
      assign size = queue[stage_pointer][19:18];
    end else begin : g_other
      assign size = SIZE_1024;
    end

    if (s > 1) begin : g_event
      localparam int PREVIOUS_TIME = s % 2 == 1 ? coefficient_time(s - 1) : input_time(s - 1);

      if (s % 2 == 1) begin : g_after_twiddle
        ofe_fft_event_delay #(
          .DELAY (input_time(s) - PREVIOUS_TIME)
        ) u_event (
          .clk       (core_clk),
          .rst_n     (core_rst_n),
          .stall     (stall),
          .start_in  (coefficient_start[s-1]),
          .start_out (stage_start[s])
        );
      end else begin : g_after_stage
        ofe_fft_event_delay #(
          .DELAY (input_time(s) - PREVIOUS_TIME)
        ) u_event (
          .clk       (core_clk),
          .rst_n     (core_rst_n),
          .stall     (stall),
          .start_in  (stage_start[s-1]),
          .start_out (stage_start[s])
        );
      end
    end

    ofe_fft_stage #(
      .SPAN   (span(s)),
      .ROTATE (s % 2 == 1)
    ) u_stage (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .stall      (stall),
      .run        (run_stage),
      .start      (stage_start[s]),
      .start_size (size),
      .sample_in  (stage_in[s]),
      .sample_out (stage_out[s])
    );

    if (s % 2 == 0 && s < 12) begin : g_twiddle
      logic               run_coefficient;
      logic               gated_clk;
      logic signed [16:0] cosine;
      logic signed [15:0] sine;
      logic signed [15:0] negative_sine;
      logic [7:0]         address;
      logic [1:0]         coefficient_size;

      if (s == 2) begin : g_macro_table
        assign coefficient_size = queue[coefficient_pointer][19:18];
        assign table_read_address = address;
      end else begin : g_logic_table
        assign coefficient_size = SIZE_1024;
      end

      ofe_fft_event_delay #(
        .DELAY (coefficient_time(s) - input_time(s))
      ) u_event (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .stall     (stall),
        .start_in  (stage_start[s]),
        .start_out (coefficient_start[s])
      );

      ofe_feed_register #(
        .WIDTH (1)
      ) u_run (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (run_next),
        .q     (run_coefficient)
      );

      ofe_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (run_coefficient),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      ofe_fft_coefficient #(
        .SPAN (span(s))
      ) u_coefficient (
        .core_clk      (core_clk),
        .gated_clk     (gated_clk),
        .stall         (stall),
        .start         (coefficient_start[s]),
        .start_size    (coefficient_size),
        .table_address (address),
        .table_data    (table_read_data),
        .entry_512     (entry_512),
        .cosine        (cosine),
        .sine          (sine),
        .negative_sine (negative_sine)
      );

      ofe_fft_multiplier u_multiplier (
        .gated_clk     (gated_clk),
        .sample_in     (stage_out[s]),
        .cosine        (cosine),
        .sine          (sine),
        .negative_sine (negative_sine),
        .sample_out    (stage_in[s+1])
      );
    end else begin : g_no_twiddle
      assign stage_in[s+1] = stage_out[s];
    end
  end

  // generate the twiddle table, then read it for the first multiplier
  ofe_fft_generator u_generator (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .ready         (twiddle_ready),
    .entry_512     (entry_512),
    .table_write   (table_write),
    .table_address (table_write_address),
    .table_data    (table_write_data)
  );

  ofe_sram_256x64 u_twiddle_sram (
    .clk        (core_clk),
    .enable     (twiddle_ready ? run_table : table_write),
    .write      (!twiddle_ready),
    .address    (twiddle_ready ? table_read_address : table_write_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // frame the output, registered beside the last stage
  logic        output_running;
  logic [11:0] output_position;
  logic [11:0] next_position;
  logic [1:0]  output_size;
  logic [11:0] last_position;
  logic [11:0] mirrored;
  logic [11:0] reversed;

  ofe_fft_event_delay #(
    .DELAY (LATENCY - input_time(12))
  ) u_output_event (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .stall     (stall),
    .start_in  (stage_start[12]),
    .start_out (output_start)
  );

  assign next_position = output_position + 1'b1;
  assign last_position = 12'((1024 << output_size) - 1);

  // reverse L bits of the next position
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      mirrored[k] = next_position[11-k];
    end
  end

  always_comb begin
    case (output_size)
      SIZE_1024: reversed = mirrored >> 2;
      SIZE_2048: reversed = mirrored >> 1;
      default: reversed = mirrored;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_running <= 1'b0;
    end else if (!stall) begin
      output_running <= output_start || (output_running && !out_last);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      if (output_start) begin
        output_position <= '0;
        output_size <= queue[output_pointer][19:18];
        out_tag <= queue[output_pointer][17:0];
        out_index <= '0;
        out_first <= 1'b1;
        out_last <= 1'b0;
      end else begin
        output_position <= next_position;
        out_index <= reversed;
        out_first <= 1'b0;
        out_last <= next_position == last_position;
      end
    end
  end

  assign out_valid = output_running && !stall;
  assign out_iq = stage_out[12];

endmodule
