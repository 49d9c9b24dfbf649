// Antenna partition

module ofe_antenna (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_valid,
  input  logic [31:0] lane_iq,
  input  logic        lane_carrier,
  input  logic        lane_marker,
  input  logic        align_tick,
  input  logic        align_frame_start,
  input  logic        align_release,
  input  logic        align_enable,
  output logic        align_holding,
  output logic        align_ready,
  output logic        align_deep,
  output logic        align_full,
  input  logic        sym_two_carriers,
  input  logic [1:0]  sym_size_c0,
  input  logic [1:0]  sym_size_c1,
  input  logic [8:0]  sym_cp_normal_c0,
  input  logic [8:0]  sym_cp_normal_c1,
  input  logic [6:0]  sym_cp_extra_c0,
  input  logic [6:0]  sym_cp_extra_c1,
  input  logic [5:0]  sym_half_symbols_c0,
  input  logic [5:0]  sym_half_symbols_c1,
  input  logic [15:0] sym_phase_c0,
  input  logic [15:0] sym_phase_c1,
  input  logic        sym_marked_c0,
  input  logic        sym_marked_c1,
  output logic        ring_valid,
  output logic [31:0] ring_iq,
  output logic        ring_carrier,
  output logic        ring_first,
  output logic        ring_last,
  output logic [10:0] ring_symbol,
  output logic        ring_marked,
  output logic        ring_abort,
  output logic        status_aligned,
  output logic        status_lost,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        lane_clear;
  logic        buffer_valid;
  logic [33:0] buffer_data;
  logic        deskew_valid;
  logic [33:0] deskew_data;
  logic        deskew_end;
  logic        useful_valid;
  logic        useful_abort;
  logic [31:0] useful_iq;
  logic        useful_carrier;
  logic [11:0] useful_index;
  logic [1:0]  useful_size;
  logic [15:0] useful_phase;
  logic        useful_first;
  logic        useful_last;
  logic [10:0] useful_symbol;
  logic        useful_marked;

  ofe_elastic_buffer u_elastic_buffer (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_valid   (lane_valid),
    .lane_iq      (lane_iq),
    .lane_carrier (lane_carrier),
    .lane_marker  (lane_marker),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .lane_clear   (lane_clear),
    .read_valid   (buffer_valid),
    .read_data    (buffer_data)
  );

  ofe_deskew u_deskew (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lane_clear        (lane_clear),
    .write_valid       (buffer_valid),
    .write_data        (buffer_data),
    .align_tick        (align_tick),
    .align_frame_start (align_frame_start),
    .align_release     (align_release),
    .align_enable      (align_enable),
    .align_holding     (align_holding),
    .align_ready       (align_ready),
    .align_deep        (align_deep),
    .align_full        (align_full),
    .status_aligned    (status_aligned),
    .status_lost       (status_lost),
    .read_valid        (deskew_valid),
    .read_data         (deskew_data),
    .read_end          (deskew_end)
  );

  ofe_scheduler u_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .align_frame_start   (align_frame_start),
    .sample_valid        (deskew_valid),
    .sample_data         (deskew_data),
    .sample_end          (deskew_end),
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
    .useful_valid        (useful_valid),
    .useful_abort        (useful_abort),
    .useful_iq           (useful_iq),
    .useful_carrier      (useful_carrier),
    .useful_index        (useful_index),
    .useful_size         (useful_size),
    .useful_phase        (useful_phase),
    .useful_first        (useful_first),
    .useful_last         (useful_last),
    .useful_symbol       (useful_symbol),
    .useful_marked       (useful_marked)
  );

  ofe_rotator u_rotator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (useful_valid),
    .sample_abort   (useful_abort),
    .sample_iq      (useful_iq),
    .sample_carrier (useful_carrier),
    .sample_index   (useful_index),
    .sample_size    (useful_size),
    .sample_phase   (useful_phase),
    .sample_first   (useful_first),
    .sample_last    (useful_last),
    .sample_symbol  (useful_symbol),
    .sample_marked  (useful_marked),
    .ring_valid     (ring_valid),
    .ring_iq        (ring_iq),
    .ring_carrier   (ring_carrier),
    .ring_first     (ring_first),
    .ring_last      (ring_last),
    .ring_symbol    (ring_symbol),
    .ring_marked    (ring_marked),
    .ring_abort     (ring_abort)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 2'b00;

endmodule
