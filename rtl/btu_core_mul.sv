// Signed multiplier with registered operands and product: Booth rows and carry-save tree, then a split final add.
module btu_core_mul #(
  parameter int WIDTH_Y = 18
) (
  input  logic                        clk,
  input  logic signed [17:0]          x,
  input  logic signed [WIDTH_Y-1:0]   y,
  output logic signed [WIDTH_Y+17:0]  product
);

  localparam int WIDTH = WIDTH_Y + 18;
  localparam int ROWS = 9;
  localparam int LOW = 18;

  // Rows are kept unsigned by inverting each row's sign bit; this constant takes back the 2^WIDTH_Y of every row.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < ROWS; j++) begin
      total = total - (WIDTH'(1) << (WIDTH_Y + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = sign_offset();

  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic signed [17:0]        x_q;
  logic signed [WIDTH_Y-1:0] y_q;
  logic [18:0]               digits;
  logic [WIDTH-1:0]          row [ROWS+1];
  logic [WIDTH-1:0]          level1 [7];
  logic [WIDTH-1:0]          level2 [5];
  logic [WIDTH-1:0]          level3 [4];
  logic [WIDTH-1:0]          level4 [3];
  logic [WIDTH-1:0]          sum;
  logic [WIDTH-1:0]          carry;
  logic [WIDTH-1:0]          sum_q;
  logic [WIDTH-1:0]          carry_q;
  logic [LOW:0]              low_q;
  logic [WIDTH-LOW-1:0]      sum_high_q;
  logic [WIDTH-LOW-1:0]      carry_high_q;

  // OPERANDS
  always_ff @(posedge clk) begin
    x_q <= x;
    y_q <= y;
  end

  // BOOTH ROWS
  assign digits = {x_q, 1'b0};

  always_comb begin
    logic [ROWS-1:0]     negative;
    logic [WIDTH_Y:0]    magnitude;
    logic [WIDTH_Y:0]    signed_row;
    logic [2:0]          triplet;
    for (int j = 0; j < ROWS; j++) begin
      triplet = digits[2*j +: 3];
      negative[j] = triplet[2] && !(triplet[1] && triplet[0]);
      if (triplet[1] != triplet[0]) begin
        magnitude = {y_q[WIDTH_Y-1], y_q};
      end else if (triplet == 3'b011 || triplet == 3'b100) begin
        magnitude = {y_q, 1'b0};
      end else begin
        magnitude = '0;
      end
      signed_row = magnitude ^ {(WIDTH_Y+1){negative[j]}};
      row[j] = WIDTH'({!signed_row[WIDTH_Y], signed_row[WIDTH_Y-1:0]}) << (2 * j);
    end
    row[ROWS] = OFFSET;
    for (int j = 0; j < ROWS; j++) begin
      row[ROWS][2*j] = negative[j];
    end
  end

  // CARRY-SAVE TREE
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {carry, sum} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  // LOW HALF
  always_ff @(posedge clk) begin
    low_q <= (LOW+1)'(sum_q[LOW-1:0]) + (LOW+1)'(carry_q[LOW-1:0]);
    sum_high_q <= sum_q[WIDTH-1:LOW];
    carry_high_q <= carry_q[WIDTH-1:LOW];
  end

  // HIGH HALF
  always_ff @(posedge clk) begin
    product <= {sum_high_q + carry_high_q + (WIDTH-LOW)'(low_q[LOW]), low_q[LOW-1:0]};
  end

endmodule
