// Common shift of a group of values so that the largest fills a narrower signed width.
module btu_core_norm #(
  parameter int WIDTH_IN = 21,
  parameter int WIDTH_OUT = 18,
  parameter int COUNT = 3
) (
  input  logic                         clk,
  input  logic signed [WIDTH_IN-1:0]   value [COUNT],
  output logic signed [WIDTH_OUT-1:0]  normal [COUNT],     // one edge after value
  output logic signed [7:0]            shift               // normal = value * 2^shift
);

  localparam int PLACED = WIDTH_IN + WIDTH_OUT - 1;

  logic [WIDTH_IN-2:0] merged;
  logic [63:0]         marked;                // merged above a set bit 0
  logic [63:0]         found [7];
  logic [5:0]          position [7][64];
  logic [5:0]          lead;
  logic [PLACED-1:0]   placed [COUNT];

  // LEADING ONE
  // lead is one more than the position of the leading significant bit, zero when there is none.
  // A binary tree over the marked bits finds it in six levels of selects instead of a priority chain.
  always_comb begin
    merged = '0;
    for (int i = 0; i < COUNT; i++) begin
      merged = merged | (value[i][WIDTH_IN-2:0] ^ {(WIDTH_IN-1){value[i][WIDTH_IN-1]}});
    end
    marked = 64'({merged, 1'b1});
    found[0] = marked;
    for (int i = 0; i < 64; i++) begin
      position[0][i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      found[level] = '0;
      for (int i = 0; i < 64; i++) begin
        position[level][i] = '0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        found[level][i] = found[level-1][2*i+1] || found[level-1][2*i];
        if (found[level-1][2*i+1]) begin
          position[level][i] = position[level-1][2*i+1] | 6'(1 << (level - 1));
        end else begin
          position[level][i] = position[level-1][2*i];
        end
      end
    end
    lead = position[6][0];
  end

  // SHIFT
  // Below the value sit WIDTH_OUT - 1 zeros, so one right shift by lead covers both directions.
  // The shift takes the early high bits of lead first.
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      placed[i] = {value[i], {(WIDTH_OUT-1){1'b0}}};
      for (int b = 5; b >= 0; b--) begin
        if (lead[b]) begin
          placed[i] = placed[i] >> (1 << b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      normal[i] <= WIDTH_OUT'(placed[i]);
    end
    shift <= 8'(WIDTH_OUT - 1) - 8'(lead);
  end

endmodule
