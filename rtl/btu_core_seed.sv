// Mantissa of a squared length and the seed of its reciprocal or reciprocal square root.
module btu_core_seed
  import btu_core_schedule_pkg::*;
#(
  parameter bit RECIP = 1'b0
) (
  input  logic         clk,
  input  logic [35:0]  square [3],      // squares of normalized components
  output logic [16:0]  mantissa,        // Q2.15, two edges after square
  output logic         scale,           // square >= 2^34
  output logic [17:0]  seed             // Q1.16, three edges after square
);

  logic [19:0] low;             // low 18 bits of the squares and their carries
  logic [17:0] high;
  logic [35:0] total;
  logic        zero;
  logic [7:0]  index;

  // MANTISSA
  // The sum is split at bit 18. Both halves are added in the first cycle and the low carry in the second.
  always_ff @(posedge clk) begin
    low <= 20'(square[0][17:0]) + 20'(square[1][17:0]) + 20'(square[2][17:0]);
    high <= square[0][35:18] + square[1][35:18] + square[2][35:18];
  end

  assign total = {high + 18'(low[19:18]), low[17:0]};

  always_ff @(posedge clk) begin
    scale <= total[35:34] != 2'd0;
    mantissa <= (total[35:34] != 2'd0) ? total[35:19] : total[33:17];
    zero <= total == 36'd0;
  end

  // SEED TABLE
  assign index = mantissa[16] ? {1'b1, mantissa[15:9]} : {1'b0, mantissa[14:8]};

  always_ff @(posedge clk) begin
    if (zero) begin
      seed <= '0;
    end else if (RECIP) begin
      seed <= {1'b0, recip_seed(int'(index))};
    end else begin
      seed <= {1'b0, rsqrt_seed(int'(index))};
    end
  end

endmodule
