// Symbol timing of one carrier

module ofe_symbol_ctrl_timing (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        frame_start,
  input  logic        sample,
  input  logic [1:0]  size,
  input  logic [8:0]  cp_normal,
  input  logic [6:0]  cp_extra,
  input  logic [5:0]  half_symbols,
  output logic        symbol_start,
  output logic [10:0] symbol
);

  logic        fresh;
  logic [12:0] position;
  logic [12:0] length;
  logic [5:0]  half_index;
  logic [5:0]  half_index_next;
  logic [9:0]  prefix;
  logic [12:0] points;

  // Restart at symbol 0 after a frame start
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fresh <= 1'b0;
    end else if (frame_start) begin
      fresh <= 1'b1;
    end else if (sample) begin
      fresh <= 1'b0;
    end
  end

  assign symbol_start = sample && (fresh || position == length);

  // Step through the symbol
  always_ff @(posedge core_clk) begin
    if (symbol_start) begin
      position <= 13'd1;
    end else if (sample) begin
      position <= position + 13'd1;
    end
  end

  // Number the symbols
  assign half_index_next = half_index + 6'd1 == half_symbols ? 6'd0 : half_index + 6'd1;

  always_ff @(posedge core_clk) begin
    if (symbol_start && fresh) begin
      symbol <= '0;
      half_index <= '0;
    end else if (symbol_start) begin
      symbol <= symbol + 11'd1;
      half_index <= half_index_next;
    end
  end

  // Find the length of the current symbol
  // The prefix is below 1,024 samples, so adding the power-of-two size is an OR.
  assign prefix = {1'b0, cp_normal} + (half_index == '0 ? {3'd0, cp_extra} : 10'd0);
  assign points = 13'd1024 << size;

  always_ff @(posedge core_clk) begin
    length <= points | {3'd0, prefix};
  end

endmodule
