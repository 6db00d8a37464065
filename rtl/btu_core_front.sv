// Bead vectors of a term as minimum-image differences, normalized into lane operands.
module btu_core_front (
  input  logic               clk,
  input  logic               mode,          // 0 angle, 1 dihedral
  input  logic [255:0]       pos,           // depth 1
  output logic signed [17:0] vec [3][3],    // depth 4: vector, component
  output logic signed [7:0]  vec_shift [3],
  output logic [2:0]         vec_low [3][3]  // with vec: the bits that a right shift of the vector dropped
);

  logic signed [20:0] bead [4][3];
  logic signed [20:0] diff [3][3];

  for (genvar b = 0; b < 4; b++) begin : g_bead
    for (genvar c = 0; c < 3; c++) begin : g_coord
      assign bead[b][c] = pos[64*b + 21*c +: 21];
    end
  end

  // DIFFERENCES
  // The angle takes a = r0 - r1, the dihedral b1 = r1 - r0; both then share b = b2 = r2 - r1.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      diff[0][c] <= mode ? bead[1][c] - bead[0][c] : bead[0][c] - bead[1][c];
      diff[1][c] <= bead[2][c] - bead[1][c];
      diff[2][c] <= bead[3][c] - bead[2][c];
    end
  end

  // NORMALIZE
  for (genvar v = 0; v < 3; v++) begin : g_norm
    logic signed [20:0] value [3];
    logic signed [17:0] normal [3];

    btu_core_norm #(
      .WIDTH_IN  (21),
      .WIDTH_OUT (18),
      .COUNT     (3)
    ) u_norm (
      .clk    (clk),
      .value  (value),
      .normal (normal),
      .shift  (vec_shift[v])
    );

    for (genvar c = 0; c < 3; c++) begin : g_component
      assign value[c] = diff[v][c];
      assign vec[v][c] = normal[c];
    end

    // DROPPED BITS
    // A vector whose leading significant bit is bit 16 + r, for r of 1 to 3, is shifted right by r, and the r low
    // bits of each component are lost: value = normal * 2^r + low. The dihedral's exact collinearity test adds them
    // back.
    logic [19:0] merged;
    logic [1:0]  drop;

    always_comb begin
      merged = '0;
      for (int c = 0; c < 3; c++) begin
        merged = merged | (diff[v][c][19:0] ^ {20{diff[v][c][20]}});
      end
      drop = merged[19] ? 2'd3 : merged[18] ? 2'd2 : merged[17] ? 2'd1 : 2'd0;
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        vec_low[v][c] <= diff[v][c][2:0] & ~(3'b111 << drop);
      end
    end
  end

endmodule
