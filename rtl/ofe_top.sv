// Garrya-OFE top

module ofe_top
  import ofe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic        lane0_valid,
  input  logic [31:0] lane0_iq,
  input  logic        lane0_carrier,
  input  logic        lane0_marker,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic        lane1_valid,
  input  logic [31:0] lane1_iq,
  input  logic        lane1_carrier,
  input  logic        lane1_marker,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic        lane2_valid,
  input  logic [31:0] lane2_iq,
  input  logic        lane2_carrier,
  input  logic        lane2_marker,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic        lane3_valid,
  input  logic [31:0] lane3_iq,
  input  logic        lane3_carrier,
  input  logic        lane3_marker,
  input  logic        lane4_clk,
  input  logic        lane4_rst_n,
  input  logic        lane4_valid,
  input  logic [31:0] lane4_iq,
  input  logic        lane4_carrier,
  input  logic        lane4_marker,
  input  logic        lane5_clk,
  input  logic        lane5_rst_n,
  input  logic        lane5_valid,
  input  logic [31:0] lane5_iq,
  input  logic        lane5_carrier,
  input  logic        lane5_marker,
  input  logic        lane6_clk,
  input  logic        lane6_rst_n,
  input  logic        lane6_valid,
  input  logic [31:0] lane6_iq,
  input  logic        lane6_carrier,
  input  logic        lane6_marker,
  input  logic        lane7_clk,
  input  logic        lane7_rst_n,
  input  logic        lane7_valid,
  input  logic [31:0] lane7_iq,
  input  logic        lane7_carrier,
  input  logic        lane7_marker,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_iq,
  output logic [11:0] out_index,
  output logic [2:0]  out_antenna,
  output logic        out_carrier,
  output logic [10:0] out_symbol,
  output logic [1:0]  out_frame,
  output logic        out_first,
  output logic        out_last,
  output logic        out_marked,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,
  output logic [7:0]  cfg_aligned,
  output logic [7:0]  cfg_flags,
  output logic [15:0] cfg_drop_count,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic                   core_clock;
  logic [7:0]             lane_clock_pin;
  logic [7:0]             lane_clock;
  logic                   rst_n_top;
  logic [7:0]             rst_n_part;

  logic                   two_carriers;
  logic [7:0]             antenna_enable;
  logic [1:0]             size_c0;
  logic [1:0]             size_c1;
  logic [8:0]             cp_normal_c0;
  logic [8:0]             cp_normal_c1;
  logic [6:0]             cp_extra_c0;
  logic [6:0]             cp_extra_c1;
  logic [5:0]             half_symbols_c0;
  logic [5:0]             half_symbols_c1;
  logic                   phase_read;
  logic [4:0]             phase_read_address;
  logic [45:0]            phase_read_data;
  logic [1:0]             phase_pop;
  logic [4:0]             phase_count_c0;
  logic [4:0]             phase_count_c1;
  logic                   left_out;
  logic [1:0]             underflow;
  logic                   slip;

  logic                   align_tick;
  logic                   align_frame_start;
  logic [7:0]             align_release;
  logic [7:0]             align_holding;
  logic [7:0]             align_ready;
  logic [7:0]             align_deep;
  logic [7:0]             align_full;
  logic [1:0]             frame;
  logic [15:0]            sym_phase_c0;
  logic [15:0]            sym_phase_c1;
  logic                   sym_marked_c0;
  logic                   sym_marked_c1;
  logic [7:0]             status_aligned;
  logic [7:0]             status_lost;

  // Broadcast copies, one register stage beside each partition and ring
  logic [7:0]             feed_tick;
  logic [7:0]             feed_frame_start;
  logic [7:0]             feed_release;
  logic [7:0]             feed_enable;
  logic [7:0]             feed_two_carriers;
  logic [7:0][1:0]        feed_size_c0;
  logic [7:0][1:0]        feed_size_c1;
  logic [7:0][8:0]        feed_cp_normal_c0;
  logic [7:0][8:0]        feed_cp_normal_c1;
  logic [7:0][6:0]        feed_cp_extra_c0;
  logic [7:0][6:0]        feed_cp_extra_c1;
  logic [7:0][5:0]        feed_half_symbols_c0;
  logic [7:0][5:0]        feed_half_symbols_c1;
  logic [7:0][15:0]       feed_sym_phase_c0;
  logic [7:0][15:0]       feed_sym_phase_c1;
  logic [7:0]             feed_sym_marked_c0;
  logic [7:0]             feed_sym_marked_c1;
  logic [7:0]             part_align_holding;
  logic [7:0]             part_align_ready;
  logic [7:0]             part_align_deep;
  logic [7:0]             part_align_full;
  logic [7:0]             part_status_aligned;
  logic [7:0]             part_status_lost;
  logic [7:0]             ring_two_carriers;
  logic [7:0][1:0]        ring_size_c0;
  logic [7:0][1:0]        ring_size_c1;
  logic [7:0][1:0]        ring_frame;

  logic [7:0]             ring_valid;
  logic [7:0][31:0]       ring_iq;
  logic [7:0]             ring_carrier;
  logic [7:0]             ring_first;
  logic [7:0]             ring_last;
  logic [7:0][10:0]       ring_symbol;
  logic [7:0]             ring_marked;
  logic [7:0]             ring_abort;

  logic [7:0]             drop;
  logic [15:0]            ready;
  logic [15:0][1:0]       request_size;
  logic [15:0]            grant;
  logic                   grant_request;
  logic                   grant_valid;
  logic [3:0]             grant_index;
  logic [7:0]             start;
  logic [7:0]             read_valid;
  logic [7:0]             read_first;
  logic [7:0][31:0]       read_iq;
  logic [7:0]             read_carrier;
  logic [7:0][1:0]        read_size;
  logic [7:0][10:0]       read_symbol;
  logic [7:0][1:0]        read_frame;
  logic [7:0]             read_marked;

  logic                   stop;
  logic                   stop_spread;
  logic [7:0]             stall_ring;
  logic                   stall_input;
  logic                   twiddle_ready;
  logic                   fft_in_valid;
  logic [31:0]            fft_in_iq;
  logic [1:0]             fft_in_size;
  logic                   fft_in_first;
  logic [17:0]            fft_in_tag;
  logic                   fft_out_valid;
  logic [31:0]            fft_out_iq;
  logic [11:0]            fft_out_index;
  logic                   fft_out_first;
  logic                   fft_out_last;
  logic [17:0]            fft_out_tag;

  // Clock multiplexers
  ofe_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk      (core_clock)
  );

  assign lane_clock_pin = {lane7_clk, lane6_clk, lane5_clk, lane4_clk, lane3_clk, lane2_clk, lane1_clk, lane0_clk};

  for (genvar n = 0; n < ANTENNAS; n++) begin : g_lane_clock
    ofe_clock_mux u_clock_mux (
      .clk_func (lane_clock_pin[n]),
      .clk_scan (scan_clk),
      .select   (scan_mode),
      .clk      (lane_clock[n])
    );
  end

  // Reset pipeline
  ofe_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clock),
    .core_rst_n_pin  (core_rst_n),
    .core_rst_n_top  (rst_n_top),
    .core_rst_n_part (rst_n_part)
  );

  // Configuration and status
  ofe_cfg_decoder u_cfg_decoder (
    .core_clk           (core_clock),
    .core_rst_n         (rst_n_top),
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
    .aligned            (status_aligned),
    .lost               (status_lost),
    .left_out           (left_out),
    .underflow          (underflow),
    .slip               (slip),
    .drop               (drop),
    .cfg_aligned        (cfg_aligned),
    .cfg_flags          (cfg_flags),
    .cfg_drop_count     (cfg_drop_count)
  );

  // Sample tick, alignment and symbol phases
  ofe_symbol_ctrl u_symbol_ctrl (
    .core_clk           (core_clock),
    .core_rst_n         (rst_n_top),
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
    .align_deep         (align_deep),
    .align_full         (align_full),
    .aligned            (status_aligned),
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


  // Register every broadcast beside its partition, at equal depth for all,
  // since one flop cannot reach eight partitions across the die in a cycle
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_feed
    ofe_feed_register #(
      .WIDTH (87)
    ) u_to_partition (
      .clk   (core_clock),
      .rst_n (rst_n_top),
      .d     ({align_tick, align_frame_start, align_release[a], antenna_enable[a],
               two_carriers, size_c0, size_c1, cp_normal_c0, cp_normal_c1,
               cp_extra_c0, cp_extra_c1, half_symbols_c0, half_symbols_c1,
               sym_phase_c0, sym_phase_c1, sym_marked_c0, sym_marked_c1}),
      .q     ({feed_tick[a], feed_frame_start[a], feed_release[a], feed_enable[a],
               feed_two_carriers[a], feed_size_c0[a], feed_size_c1[a], feed_cp_normal_c0[a], feed_cp_normal_c1[a],
               feed_cp_extra_c0[a], feed_cp_extra_c1[a], feed_half_symbols_c0[a], feed_half_symbols_c1[a],
               feed_sym_phase_c0[a], feed_sym_phase_c1[a], feed_sym_marked_c0[a], feed_sym_marked_c1[a]})
    );

    ofe_feed_register #(
      .WIDTH (6)
    ) u_from_partition (
      .clk   (core_clock),
      .rst_n (rst_n_top),
      .d     ({part_align_holding[a], part_align_ready[a], part_align_deep[a], part_align_full[a], part_status_aligned[a], part_status_lost[a]}),
      .q     ({align_holding[a], align_ready[a], align_deep[a], align_full[a], status_aligned[a], status_lost[a]})
    );

    ofe_feed_register #(
      .WIDTH (7)
    ) u_to_ring (
      .clk   (core_clock),
      .rst_n (rst_n_top),
      .d     ({two_carriers, size_c0, size_c1, frame}),
      .q     ({ring_two_carriers[a], ring_size_c0[a], ring_size_c1[a], ring_frame[a]})
    );
  end

  // Antenna partitions
  ofe_antenna u_antenna0 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[0]),
    .lane_clk            (lane_clock[0]),
    .lane_rst_n          (lane0_rst_n),
    .lane_valid          (lane0_valid),
    .lane_iq             (lane0_iq),
    .lane_carrier        (lane0_carrier),
    .lane_marker         (lane0_marker),
    .align_tick          (feed_tick[0]),
    .align_frame_start   (feed_frame_start[0]),
    .align_release       (feed_release[0]),
    .align_enable        (feed_enable[0]),
    .align_holding       (part_align_holding[0]),
    .align_ready         (part_align_ready[0]),
    .align_deep          (part_align_deep[0]),
    .align_full          (part_align_full[0]),
    .sym_two_carriers    (feed_two_carriers[0]),
    .sym_size_c0         (feed_size_c0[0]),
    .sym_size_c1         (feed_size_c1[0]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[0]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[0]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[0]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[0]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[0]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[0]),
    .sym_phase_c0        (feed_sym_phase_c0[0]),
    .sym_phase_c1        (feed_sym_phase_c1[0]),
    .sym_marked_c0       (feed_sym_marked_c0[0]),
    .sym_marked_c1       (feed_sym_marked_c1[0]),
    .ring_valid          (ring_valid[0]),
    .ring_iq             (ring_iq[0]),
    .ring_carrier        (ring_carrier[0]),
    .ring_first          (ring_first[0]),
    .ring_last           (ring_last[0]),
    .ring_symbol         (ring_symbol[0]),
    .ring_marked         (ring_marked[0]),
    .ring_abort          (ring_abort[0]),
    .status_aligned      (part_status_aligned[0]),
    .status_lost         (part_status_lost[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0])
  );

  ofe_antenna u_antenna1 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[1]),
    .lane_clk            (lane_clock[1]),
    .lane_rst_n          (lane1_rst_n),
    .lane_valid          (lane1_valid),
    .lane_iq             (lane1_iq),
    .lane_carrier        (lane1_carrier),
    .lane_marker         (lane1_marker),
    .align_tick          (feed_tick[1]),
    .align_frame_start   (feed_frame_start[1]),
    .align_release       (feed_release[1]),
    .align_enable        (feed_enable[1]),
    .align_holding       (part_align_holding[1]),
    .align_ready         (part_align_ready[1]),
    .align_deep          (part_align_deep[1]),
    .align_full          (part_align_full[1]),
    .sym_two_carriers    (feed_two_carriers[1]),
    .sym_size_c0         (feed_size_c0[1]),
    .sym_size_c1         (feed_size_c1[1]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[1]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[1]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[1]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[1]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[1]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[1]),
    .sym_phase_c0        (feed_sym_phase_c0[1]),
    .sym_phase_c1        (feed_sym_phase_c1[1]),
    .sym_marked_c0       (feed_sym_marked_c0[1]),
    .sym_marked_c1       (feed_sym_marked_c1[1]),
    .ring_valid          (ring_valid[1]),
    .ring_iq             (ring_iq[1]),
    .ring_carrier        (ring_carrier[1]),
    .ring_first          (ring_first[1]),
    .ring_last           (ring_last[1]),
    .ring_symbol         (ring_symbol[1]),
    .ring_marked         (ring_marked[1]),
    .ring_abort          (ring_abort[1]),
    .status_aligned      (part_status_aligned[1]),
    .status_lost         (part_status_lost[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2])
  );

  ofe_antenna u_antenna2 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[2]),
    .lane_clk            (lane_clock[2]),
    .lane_rst_n          (lane2_rst_n),
    .lane_valid          (lane2_valid),
    .lane_iq             (lane2_iq),
    .lane_carrier        (lane2_carrier),
    .lane_marker         (lane2_marker),
    .align_tick          (feed_tick[2]),
    .align_frame_start   (feed_frame_start[2]),
    .align_release       (feed_release[2]),
    .align_enable        (feed_enable[2]),
    .align_holding       (part_align_holding[2]),
    .align_ready         (part_align_ready[2]),
    .align_deep          (part_align_deep[2]),
    .align_full          (part_align_full[2]),
    .sym_two_carriers    (feed_two_carriers[2]),
    .sym_size_c0         (feed_size_c0[2]),
    .sym_size_c1         (feed_size_c1[2]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[2]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[2]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[2]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[2]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[2]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[2]),
    .sym_phase_c0        (feed_sym_phase_c0[2]),
    .sym_phase_c1        (feed_sym_phase_c1[2]),
    .sym_marked_c0       (feed_sym_marked_c0[2]),
    .sym_marked_c1       (feed_sym_marked_c1[2]),
    .ring_valid          (ring_valid[2]),
    .ring_iq             (ring_iq[2]),
    .ring_carrier        (ring_carrier[2]),
    .ring_first          (ring_first[2]),
    .ring_last           (ring_last[2]),
    .ring_symbol         (ring_symbol[2]),
    .ring_marked         (ring_marked[2]),
    .ring_abort          (ring_abort[2]),
    .status_aligned      (part_status_aligned[2]),
    .status_lost         (part_status_lost[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4])
  );

  ofe_antenna u_antenna3 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[3]),
    .lane_clk            (lane_clock[3]),
    .lane_rst_n          (lane3_rst_n),
    .lane_valid          (lane3_valid),
    .lane_iq             (lane3_iq),
    .lane_carrier        (lane3_carrier),
    .lane_marker         (lane3_marker),
    .align_tick          (feed_tick[3]),
    .align_frame_start   (feed_frame_start[3]),
    .align_release       (feed_release[3]),
    .align_enable        (feed_enable[3]),
    .align_holding       (part_align_holding[3]),
    .align_ready         (part_align_ready[3]),
    .align_deep          (part_align_deep[3]),
    .align_full          (part_align_full[3]),
    .sym_two_carriers    (feed_two_carriers[3]),
    .sym_size_c0         (feed_size_c0[3]),
    .sym_size_c1         (feed_size_c1[3]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[3]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[3]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[3]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[3]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[3]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[3]),
    .sym_phase_c0        (feed_sym_phase_c0[3]),
    .sym_phase_c1        (feed_sym_phase_c1[3]),
    .sym_marked_c0       (feed_sym_marked_c0[3]),
    .sym_marked_c1       (feed_sym_marked_c1[3]),
    .ring_valid          (ring_valid[3]),
    .ring_iq             (ring_iq[3]),
    .ring_carrier        (ring_carrier[3]),
    .ring_first          (ring_first[3]),
    .ring_last           (ring_last[3]),
    .ring_symbol         (ring_symbol[3]),
    .ring_marked         (ring_marked[3]),
    .ring_abort          (ring_abort[3]),
    .status_aligned      (part_status_aligned[3]),
    .status_lost         (part_status_lost[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6])
  );

  ofe_antenna u_antenna4 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[4]),
    .lane_clk            (lane_clock[4]),
    .lane_rst_n          (lane4_rst_n),
    .lane_valid          (lane4_valid),
    .lane_iq             (lane4_iq),
    .lane_carrier        (lane4_carrier),
    .lane_marker         (lane4_marker),
    .align_tick          (feed_tick[4]),
    .align_frame_start   (feed_frame_start[4]),
    .align_release       (feed_release[4]),
    .align_enable        (feed_enable[4]),
    .align_holding       (part_align_holding[4]),
    .align_ready         (part_align_ready[4]),
    .align_deep          (part_align_deep[4]),
    .align_full          (part_align_full[4]),
    .sym_two_carriers    (feed_two_carriers[4]),
    .sym_size_c0         (feed_size_c0[4]),
    .sym_size_c1         (feed_size_c1[4]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[4]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[4]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[4]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[4]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[4]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[4]),
    .sym_phase_c0        (feed_sym_phase_c0[4]),
    .sym_phase_c1        (feed_sym_phase_c1[4]),
    .sym_marked_c0       (feed_sym_marked_c0[4]),
    .sym_marked_c1       (feed_sym_marked_c1[4]),
    .ring_valid          (ring_valid[4]),
    .ring_iq             (ring_iq[4]),
    .ring_carrier        (ring_carrier[4]),
    .ring_first          (ring_first[4]),
    .ring_last           (ring_last[4]),
    .ring_symbol         (ring_symbol[4]),
    .ring_marked         (ring_marked[4]),
    .ring_abort          (ring_abort[4]),
    .status_aligned      (part_status_aligned[4]),
    .status_lost         (part_status_lost[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8])
  );

  ofe_antenna u_antenna5 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[5]),
    .lane_clk            (lane_clock[5]),
    .lane_rst_n          (lane5_rst_n),
    .lane_valid          (lane5_valid),
    .lane_iq             (lane5_iq),
    .lane_carrier        (lane5_carrier),
    .lane_marker         (lane5_marker),
    .align_tick          (feed_tick[5]),
    .align_frame_start   (feed_frame_start[5]),
    .align_release       (feed_release[5]),
    .align_enable        (feed_enable[5]),
    .align_holding       (part_align_holding[5]),
    .align_ready         (part_align_ready[5]),
    .align_deep          (part_align_deep[5]),
    .align_full          (part_align_full[5]),
    .sym_two_carriers    (feed_two_carriers[5]),
    .sym_size_c0         (feed_size_c0[5]),
    .sym_size_c1         (feed_size_c1[5]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[5]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[5]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[5]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[5]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[5]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[5]),
    .sym_phase_c0        (feed_sym_phase_c0[5]),
    .sym_phase_c1        (feed_sym_phase_c1[5]),
    .sym_marked_c0       (feed_sym_marked_c0[5]),
    .sym_marked_c1       (feed_sym_marked_c1[5]),
    .ring_valid          (ring_valid[5]),
    .ring_iq             (ring_iq[5]),
    .ring_carrier        (ring_carrier[5]),
    .ring_first          (ring_first[5]),
    .ring_last           (ring_last[5]),
    .ring_symbol         (ring_symbol[5]),
    .ring_marked         (ring_marked[5]),
    .ring_abort          (ring_abort[5]),
    .status_aligned      (part_status_aligned[5]),
    .status_lost         (part_status_lost[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10])
  );

  ofe_antenna u_antenna6 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[6]),
    .lane_clk            (lane_clock[6]),
    .lane_rst_n          (lane6_rst_n),
    .lane_valid          (lane6_valid),
    .lane_iq             (lane6_iq),
    .lane_carrier        (lane6_carrier),
    .lane_marker         (lane6_marker),
    .align_tick          (feed_tick[6]),
    .align_frame_start   (feed_frame_start[6]),
    .align_release       (feed_release[6]),
    .align_enable        (feed_enable[6]),
    .align_holding       (part_align_holding[6]),
    .align_ready         (part_align_ready[6]),
    .align_deep          (part_align_deep[6]),
    .align_full          (part_align_full[6]),
    .sym_two_carriers    (feed_two_carriers[6]),
    .sym_size_c0         (feed_size_c0[6]),
    .sym_size_c1         (feed_size_c1[6]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[6]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[6]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[6]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[6]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[6]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[6]),
    .sym_phase_c0        (feed_sym_phase_c0[6]),
    .sym_phase_c1        (feed_sym_phase_c1[6]),
    .sym_marked_c0       (feed_sym_marked_c0[6]),
    .sym_marked_c1       (feed_sym_marked_c1[6]),
    .ring_valid          (ring_valid[6]),
    .ring_iq             (ring_iq[6]),
    .ring_carrier        (ring_carrier[6]),
    .ring_first          (ring_first[6]),
    .ring_last           (ring_last[6]),
    .ring_symbol         (ring_symbol[6]),
    .ring_marked         (ring_marked[6]),
    .ring_abort          (ring_abort[6]),
    .status_aligned      (part_status_aligned[6]),
    .status_lost         (part_status_lost[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12])
  );

  ofe_antenna u_antenna7 (
    .core_clk            (core_clock),
    .core_rst_n          (rst_n_part[7]),
    .lane_clk            (lane_clock[7]),
    .lane_rst_n          (lane7_rst_n),
    .lane_valid          (lane7_valid),
    .lane_iq             (lane7_iq),
    .lane_carrier        (lane7_carrier),
    .lane_marker         (lane7_marker),
    .align_tick          (feed_tick[7]),
    .align_frame_start   (feed_frame_start[7]),
    .align_release       (feed_release[7]),
    .align_enable        (feed_enable[7]),
    .align_holding       (part_align_holding[7]),
    .align_ready         (part_align_ready[7]),
    .align_deep          (part_align_deep[7]),
    .align_full          (part_align_full[7]),
    .sym_two_carriers    (feed_two_carriers[7]),
    .sym_size_c0         (feed_size_c0[7]),
    .sym_size_c1         (feed_size_c1[7]),
    .sym_cp_normal_c0    (feed_cp_normal_c0[7]),
    .sym_cp_normal_c1    (feed_cp_normal_c1[7]),
    .sym_cp_extra_c0     (feed_cp_extra_c0[7]),
    .sym_cp_extra_c1     (feed_cp_extra_c1[7]),
    .sym_half_symbols_c0 (feed_half_symbols_c0[7]),
    .sym_half_symbols_c1 (feed_half_symbols_c1[7]),
    .sym_phase_c0        (feed_sym_phase_c0[7]),
    .sym_phase_c1        (feed_sym_phase_c1[7]),
    .sym_marked_c0       (feed_sym_marked_c0[7]),
    .sym_marked_c1       (feed_sym_marked_c1[7]),
    .ring_valid          (ring_valid[7]),
    .ring_iq             (ring_iq[7]),
    .ring_carrier        (ring_carrier[7]),
    .ring_first          (ring_first[7]),
    .ring_last           (ring_last[7]),
    .ring_symbol         (ring_symbol[7]),
    .ring_marked         (ring_marked[7]),
    .ring_abort          (ring_abort[7]),
    .status_aligned      (part_status_aligned[7]),
    .status_lost         (part_status_lost[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14])
  );

  // Stop copies
  // The FIFO's stop flag is registered once in the middle of the die and
  // once more beside each ring, the input select and the FFT (inside it),
  // since it cannot cross from the output bay to the far rings in a cycle.
  // Every copy has the same depth, so the datapath still stops as one, and
  // the FIFO threshold counts both extra cycles.
  ofe_feed_register #(
    .WIDTH (1)
  ) u_stop_spread (
    .clk   (core_clock),
    .rst_n (rst_n_top),
    .d     (stop),
    .q     (stop_spread)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_stall_ring
    ofe_feed_register #(
      .WIDTH (1)
    ) u_stall (
      .clk   (core_clock),
      .rst_n (rst_n_top),
      .d     (stop_spread),
      .q     (stall_ring[a])
    );
  end

  ofe_feed_register #(
    .WIDTH (1)
  ) u_stall_input (
    .clk   (core_clock),
    .rst_n (rst_n_top),
    .d     (stop_spread),
    .q     (stall_input)
  );


  // Rings
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_ring
    ofe_ring u_ring (
      .core_clk       (core_clock),
      .core_rst_n     (rst_n_top),
      .scan_en        (scan_en),
      .stall          (stall_ring[a]),
      .two_carriers   (ring_two_carriers[a]),
      .size_c0        (ring_size_c0[a]),
      .size_c1        (ring_size_c1[a]),
      .frame          (ring_frame[a]),
      .ring_valid     (ring_valid[a]),
      .ring_iq        (ring_iq[a]),
      .ring_carrier   (ring_carrier[a]),
      .ring_first     (ring_first[a]),
      .ring_last      (ring_last[a]),
      .ring_symbol    (ring_symbol[a]),
      .ring_marked    (ring_marked[a]),
      .ring_abort     (ring_abort[a]),
      .drop           (drop[a]),
      .ready          (ready[2*a+1:2*a]),
      .layout_size_c0 (request_size[2*a]),
      .layout_size_c1 (request_size[2*a+1]),
      .grant          (grant[2*a+1:2*a]),
      .start          (start[a]),
      .read_valid     (read_valid[a]),
      .read_first     (read_first[a]),
      .read_iq        (read_iq[a]),
      .read_carrier   (read_carrier[a]),
      .read_size      (read_size[a]),
      .read_symbol    (read_symbol[a]),
      .read_frame     (read_frame[a]),
      .read_marked    (read_marked[a])
    );
  end

  // Arbiter and FFT input
  ofe_arbiter u_arbiter (
    .core_clk    (core_clock),
    .core_rst_n  (rst_n_top),
    .stall       (stall_input),
    .ready       (ready),
    .request     (grant_request),
    .grant_valid (grant_valid),
    .grant_index (grant_index),
    .grant       (grant)
  );

  ofe_fft_input u_fft_input (
    .core_clk      (core_clock),
    .core_rst_n    (rst_n_top),
    .scan_en       (scan_en),
    .stall         (stall_input),
    .twiddle_ready (twiddle_ready),
    .grant_request (grant_request),
    .grant_valid   (grant_valid),
    .grant_index   (grant_index),
    .request_size  (request_size),
    .start         (start),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_iq       (read_iq),
    .read_carrier  (read_carrier),
    .read_size     (read_size),
    .read_symbol   (read_symbol),
    .read_frame    (read_frame),
    .read_marked   (read_marked),
    .fft_valid     (fft_in_valid),
    .fft_iq        (fft_in_iq),
    .fft_size      (fft_in_size),
    .fft_first     (fft_in_first),
    .fft_tag       (fft_in_tag)
  );

  // FFT
  ofe_fft u_fft (
    .core_clk      (core_clock),
    .core_rst_n    (rst_n_top),
    .scan_en       (scan_en),
    .stop          (stop_spread),
    .in_valid      (fft_in_valid),
    .in_iq         (fft_in_iq),
    .in_size       (fft_in_size),
    .in_first      (fft_in_first),
    .in_tag        (fft_in_tag),
    .twiddle_ready (twiddle_ready),
    .out_valid     (fft_out_valid),
    .out_iq        (fft_out_iq),
    .out_index     (fft_out_index),
    .out_first     (fft_out_first),
    .out_last      (fft_out_last),
    .out_tag       (fft_out_tag)
  );

  // Output FIFO
  ofe_out_fifo u_out_fifo (
    .core_clk    (core_clock),
    .core_rst_n  (rst_n_top),
    .scan_en     (scan_en),
    .fft_valid   (fft_out_valid),
    .fft_iq      (fft_out_iq),
    .fft_index   (fft_out_index),
    .fft_first   (fft_out_first),
    .fft_last    (fft_out_last),
    .fft_tag     (fft_out_tag),
    .almost_full (stop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_iq      (out_iq),
    .out_index   (out_index),
    .out_antenna (out_antenna),
    .out_carrier (out_carrier),
    .out_symbol  (out_symbol),
    .out_frame   (out_frame),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_marked  (out_marked)
  );

  // Chains 16 to 23 belong to the top and are stitched later
  assign scan_out[23:16] = '0;

endmodule
