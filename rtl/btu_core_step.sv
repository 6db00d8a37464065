// Newton correction factor of a reciprocal square root or reciprocal seed.
module btu_core_step #(
  parameter bit RECIP = 1'b0
) (
  input  logic               clk,
  input  logic signed [35:0] error,     // mantissa times seed product, near 2^31
  output logic signed [17:0] step       // Q1.16, one edge later
);

  logic [37:0] remainder;

  assign remainder = RECIP ? 38'h1_0000_0000 - 38'(error) : 38'h1_8000_0000 - 38'(error);

  always_ff @(posedge clk) begin
    step <= RECIP ? remainder[32:15] : remainder[33:16];
  end

endmodule
