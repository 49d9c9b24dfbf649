// Round-robin symbol arbiter

module ofe_arbiter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        stall,
  input  logic [15:0] ready,
  input  logic        request,
  output logic        grant_valid,
  output logic [3:0]  grant_index,
  output logic [15:0] grant
);

  logic [15:0] after_last;
  logic [15:0] candidates;
  logic [3:0]  pick;
  logic        issue;

  // Prefer the pairs after the last grant, then wrap around
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      after_last[i] = ready[i] && 4'(i) > grant_index;
    end
    candidates = |after_last ? after_last : ready;
    pick = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (candidates[i]) begin
        pick = 4'(i);
      end
    end
  end

  // Grant once per request
  // The grant stays in place while stalled, so the rings and the FFT input
  // take it in the same cycle.
  assign issue = request && !grant_valid && |ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid <= 1'b0;
      grant_index <= 4'd15;
    end else if (!stall) begin
      grant_valid <= issue;
      if (issue) begin
        grant_index <= pick;
      end
    end
  end

  assign grant = grant_valid ? 16'd1 << grant_index : 16'd0;

endmodule
