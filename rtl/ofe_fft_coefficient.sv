// FFT twiddle coefficient

module ofe_fft_coefficient #(
  parameter int SPAN = 4
) (
  input  logic               core_clk,
  input  logic               gated_clk,
  input  logic               stall,
  input  logic               start,
  input  logic [1:0]         start_size,
  output logic [7:0]         table_address,
  input  logic [63:0]        table_data,
  input  logic [31:0]        entry_512,
  output logic signed [16:0] cosine,
  output logic signed [15:0] sine,
  output logic signed [15:0] negative_sine
);

  import ofe_pkg::*;

  // The exponent is in units of W_(4 SPAN), an octant is SPAN / 2 of them.
  localparam int EXPONENT_BITS = $clog2(4 * SPAN);
  localparam int REMAINDER_BITS = EXPONENT_BITS - 2;
  localparam int INDEX_BITS = EXPONENT_BITS - 2;
  localparam int OCTANT_SIZE = SPAN / 2;

  logic [EXPONENT_BITS-1:0]  position;
  logic                      skip;
  logic [1:0]                quarter;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [EXPONENT_BITS-1:0]  product;
  logic [EXPONENT_BITS-1:0]  exponent;
  logic                      unit_exponent;
  logic [2:0]                octant;
  logic [EXPONENT_BITS-4:0]  offset;
  logic [INDEX_BITS-1:0]     index;
  logic [2:0]                octant_index;
  logic                      unit_index;
  logic [31:0]               entry;
  logic [2:0]                octant_entry;
  logic                      unit_entry;

  // Count the position of the sample that reaches the multiplier 4 cycles
  // later, or 5 through the twiddle macro.
  always_ff @(posedge core_clk) begin
    if (!stall) begin
      if (start) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // The first multiplier belongs to a stage that 1,024-point symbols skip.
  // For 2,048 points its radix-2 twiddle W_2048^(t - 1024) is the general
  // rule with quarters 0 and 1 only, so it needs no case of its own.
  if (SPAN == 1024) begin : g_skip
    always_ff @(posedge core_clk) begin
      if (!stall && start) begin
        skip <= start_size == SIZE_1024;
      end
    end
  end else begin : g_no_skip
    assign skip = 1'b0;
  end

  // multiply the remainder by 0, 2, 1 or 3 for quarters 0 to 3
  assign quarter = position[EXPONENT_BITS-1:EXPONENT_BITS-2];
  assign remainder = position[REMAINDER_BITS-1:0];

  always_comb begin
    case (quarter)
      2'd1: product = EXPONENT_BITS'({remainder, 1'b0});
      2'd2: product = EXPONENT_BITS'(remainder);
      2'd3: product = EXPONENT_BITS'({remainder, 1'b0}) + EXPONENT_BITS'(remainder);
      default: product = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    exponent <= product;
    unit_exponent <= skip || quarter == 2'd0 || remainder == '0;
  end

  // fold into the first octant, mirrored in odd octants
  assign octant = exponent[EXPONENT_BITS-1:EXPONENT_BITS-3];
  assign offset = exponent[EXPONENT_BITS-4:0];

  always_ff @(posedge gated_clk) begin
    if (octant[0]) begin
      index <= INDEX_BITS'(OCTANT_SIZE) - INDEX_BITS'(offset);
    end else begin
      index <= INDEX_BITS'(offset);
    end
    octant_index <= octant;
    unit_index <= unit_exponent;
  end

  // look up Tc and Ts
  if (SPAN == 1024) begin : g_macro
    logic        half_read;
    logic        last_read;
    logic [2:0]  octant_read;
    logic        unit_read;
    logic        half_captured;
    logic        last_captured;
    logic [63:0] captured;

    assign table_address = index[8:1];

    always_ff @(posedge gated_clk) begin
      half_read <= index[0];
      last_read <= index[9];
      octant_read <= octant_index;
      unit_read <= unit_index;
    end

    always_ff @(posedge gated_clk) begin
      captured <= table_data;
      half_captured <= half_read;
      last_captured <= last_read;
      octant_entry <= octant_read;
      unit_entry <= unit_read;
    end

    always_comb begin
      if (last_captured) begin
        entry = entry_512;
      end else if (half_captured) begin
        entry = captured[63:32];
      end else begin
        entry = captured[31:0];
      end
    end
  end else begin : g_table
    logic [15:0] table_cosine;
    logic [15:0] table_sine;

    assign table_address = '0;

    if (SPAN == 256) begin : g_1024
      ofe_fft_twiddle_1024 u_table (
        .index  (index),
        .cosine (table_cosine),
        .sine   (table_sine)
      );
    end else if (SPAN == 64) begin : g_256
      ofe_fft_twiddle_256 u_table (
        .index  (index),
        .cosine (table_cosine),
        .sine   (table_sine)
      );
    end else if (SPAN == 16) begin : g_64
      ofe_fft_twiddle_64 u_table (
        .index  (index),
        .cosine (table_cosine),
        .sine   (table_sine)
      );
    end else begin : g_16
      ofe_fft_twiddle_16 u_table (
        .index  (index),
        .cosine (table_cosine),
        .sine   (table_sine)
      );
    end

    always_ff @(posedge gated_clk) begin
      entry <= {table_cosine, table_sine};
      octant_entry <= octant_index;
      unit_entry <= unit_index;
    end
  end

  // Swap and negate for the octant. W^0 must leave the sample unchanged, so
  // it takes the cosine 32768, one more than Tc[0].
  logic        swap;
  logic        negative_c;
  logic        negative_s;
  logic [15:0] magnitude_c;
  logic [15:0] magnitude_s;

  assign swap = octant_entry[0] ^ octant_entry[1];
  assign negative_c = octant_entry[1] ^ octant_entry[2];
  assign negative_s = octant_entry[2];
  assign magnitude_c = swap ? entry[15:0] : entry[31:16];
  assign magnitude_s = swap ? entry[31:16] : entry[15:0];

  always_ff @(posedge gated_clk) begin
    if (unit_entry) begin
      cosine <= 17'sh08000;
      sine <= '0;
      negative_sine <= '0;
    end else begin
      if (negative_c) begin
        cosine <= -$signed({1'b0, magnitude_c});
      end else begin
        cosine <= $signed({1'b0, magnitude_c});
      end
      if (negative_s) begin
        sine <= -$signed(magnitude_s);
        negative_sine <= $signed(magnitude_s);
      end else begin
        sine <= $signed(magnitude_s);
        negative_sine <= -$signed(magnitude_s);
      end
    end
  end

endmodule
