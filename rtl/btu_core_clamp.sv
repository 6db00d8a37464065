// Force shift amount limited to the range where the output shift still changes the result.
module btu_core_clamp (
  input  logic              clk,
  input  logic signed [8:0] amount,     // round the product by 2^-amount
  output logic [5:0]        shift       // clamped amount + 21
);

  // Below -21 every non-zero product saturates and above 36 every product rounds to zero.
  always_ff @(posedge clk) begin
    if (amount < -9'sd21) begin
      shift <= 6'd0;
    end else if (amount > 9'sd36) begin
      shift <= 6'd57;
    end else begin
      shift <= 6'(amount + 9'sd21);
    end
  end

endmodule
