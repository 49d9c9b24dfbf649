// FFT input select

module ofe_fft_input
  import ofe_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             twiddle_ready,
  output logic             grant_request,
  input  logic             grant_valid,
  input  logic [3:0]       grant_index,
  input  logic [15:0][1:0] request_size,
  output logic [7:0]       start,
  input  logic [7:0]       read_valid,
  input  logic [7:0]       read_first,
  input  logic [7:0][31:0] read_iq,
  input  logic [7:0]       read_carrier,
  input  logic [7:0][1:0]  read_size,
  input  logic [7:0][10:0] read_symbol,
  input  logic [7:0][1:0]  read_frame,
  input  logic [7:0]       read_marked,
  output logic             fft_valid,
  output logic [31:0]      fft_iq,
  output logic [1:0]       fft_size,
  output logic             fft_first,
  output logic [17:0]      fft_tag
);

  localparam int RINGS = ANTENNAS;
  localparam int GROUPS = 2;
  localparam int PAIRS = RINGS / 2;
  localparam int BUS_WIDTH = 50;

  // Ask for the next grant this many cycles before the start slot
  // The request, the grant, its copy beside this unit and its capture are
  // one register each, so the grant is in place exactly at the slot.
  localparam int LEAD = 4;

  logic [RINGS-1:0][BUS_WIDTH-1:0]  ring_bus;
  logic [PAIRS-1:0][BUS_WIDTH-1:0]  pair_select;
  logic [PAIRS-1:0][BUS_WIDTH-1:0]  pair_bus;
  logic [PAIRS-1:0]                 pair_valid;
  logic [PAIRS-1:0]                 pair_index;
  logic [GROUPS-1:0][BUS_WIDTH-1:0] group_select;
  logic [GROUPS-1:0][1:0]           group_index;
  logic [GROUPS-1:0]                group_valid;
  logic [GROUPS-1:0][BUS_WIDTH-1:0] group_bus;
  logic [GROUPS-1:0][1:0]           group_antenna;
  logic [BUS_WIDTH-1:0]             merged;
  logic                             merged_valid;
  logic                             merged_first;
  logic                             pipe_clk;
  logic                             tag_clk;

  logic                             grant_seen;
  logic [3:0]                       grant_seen_index;
  logic                             busy;
  logic [11:0]                      countdown;
  logic                             next_valid;
  logic [2:0]                       next_ring;
  logic [1:0]                       next_size;
  logic                             launch;
  logic                             ask;

  // Register the grant beside this unit
  // The request still drops on the arbiter's own grant_valid, so the
  // arbiter never issues twice for one request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_seen <= 1'b0;
    end else if (!stall) begin
      grant_seen <= grant_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      grant_seen_index <= grant_index;
    end
  end

  // Schedule the starts one symbol length apart
  // A ring reads its first word in the cycle after its start, so the next
  // symbol's first sample follows the current one's last without a gap.
  assign launch = next_valid && (!busy || countdown == 12'd0);
  assign ask = twiddle_ready && !grant_request && !grant_seen && !next_valid && (!busy || countdown <= 12'(LEAD));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      next_valid <= 1'b0;
      grant_request <= 1'b0;
      start <= '0;
    end else if (!stall) begin
      start <= '0;
      if (launch) begin
        start[next_ring] <= 1'b1;
        busy <= 1'b1;
      end else if (busy) begin
        busy <= countdown != 12'd0;
      end
      if (grant_seen) begin
        next_valid <= 1'b1;
      end else if (launch) begin
        next_valid <= 1'b0;
      end
      grant_request <= ask || (grant_request && !grant_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      if (launch) begin
        countdown <= {next_size == SIZE_4096, next_size != SIZE_1024, 10'h3ff};
      end else if (busy) begin
        countdown <= countdown - 12'd1;
      end
      if (grant_seen) begin
        next_ring <= grant_seen_index[3:1];
        next_size <= request_size[grant_seen_index];
      end
    end
  end

  // Select the streaming ring in each pair, then in each half
  // Only one ring streams at a time, so its valid bit is the select. The
  // rings are spread over the die, so each pair is registered before the
  // halves are merged.
  for (genvar a = 0; a < RINGS; a++) begin : g_bus
    assign ring_bus[a] = {read_first[a], read_carrier[a], read_size[a], read_symbol[a], read_frame[a], read_marked[a], read_iq[a]};
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_select[p] = '0;
      for (int r = 0; r < 2; r++) begin
        if (read_valid[2 * p + r]) begin
          pair_select[p] = pair_select[p] | ring_bus[2 * p + r];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_select[g] = pair_bus[2 * g] | pair_bus[2 * g + 1];
      group_index[g] = {pair_valid[2 * g + 1], pair_index[2 * g] | pair_index[2 * g + 1]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_valid <= '0;
      pair_index <= '0;
      group_valid <= '0;
      fft_valid <= 1'b0;
    end else if (!stall) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= |read_valid[2 * p +: 2];
        pair_index[p] <= read_valid[2 * p + 1];
      end
      group_valid[0] <= |pair_valid[PAIRS/2-1:0];
      group_valid[1] <= |pair_valid[PAIRS-1:PAIRS/2];
      fft_valid <= merged_valid;
    end
  end

  ofe_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pair_bus <= pair_select;
    group_bus <= group_select;
    group_antenna <= group_index;
    fft_iq <= merged[31:0];
    fft_first <= merged_first;
  end

  // Merge the halves and hold the tag over the symbol
  assign merged = group_bus[0] | group_bus[1];
  assign merged_valid = |group_valid;
  assign merged_first = merged[49];

  ofe_clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (merged_first && !stall),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    fft_size <= merged[47:46];
    fft_tag <= {group_valid[1], group_antenna[0] | group_antenna[1], merged[48], merged[45:32]};
  end

endmodule
