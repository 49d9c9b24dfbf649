// FFT symbol start delay

module ofe_fft_event_delay #(
  parameter int DELAY = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic start_in,
  output logic start_out
);

  // Symbol starts are at least 1,024 cycles apart, so a segment shorter
  // than that never holds two of them. Longer delays are cut into segments.
  localparam int SEGMENTS = (DELAY + 1022) / 1023;
  localparam int SEGMENT_DELAY = DELAY / SEGMENTS;
  localparam int FIRST_DELAY = DELAY - (SEGMENTS - 1) * SEGMENT_DELAY;
  localparam int COUNT_BITS = FIRST_DELAY > 1 ? $clog2(FIRST_DELAY) : 1;

  logic [SEGMENTS:0] start;

  assign start[0] = start_in;

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    localparam int LENGTH = k == 0 ? FIRST_DELAY : SEGMENT_DELAY;

    logic                  pending;
    logic [COUNT_BITS-1:0] count;

    // count down to the start
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (!stall) begin
        if (start[k]) begin
          pending <= 1'b1;
        end else if (count == '0) begin
          pending <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        if (start[k]) begin
          count <= COUNT_BITS'(LENGTH - 1);
        end else if (pending) begin
          count <= count - 1'b1;
        end
      end
    end

    assign start[k+1] = pending && count == '0;
  end

  assign start_out = start[SEGMENTS];

endmodule
