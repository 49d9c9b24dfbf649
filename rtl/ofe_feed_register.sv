// Broadcast pipeline register

module ofe_feed_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep each copy apart, since every one is placed beside its own partition.
  (* keep *)
  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= d;
    end
  end

  assign q = stage;

endmodule
