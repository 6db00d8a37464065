// Bead vectors of a term as minimum-image differences, normalized into lane operands.
module btu_core_front (
  input  logic               clk,
  input  logic               mode,          // 0 angle, 1 dihedral
  input  logic [255:0]       pos,           // depth 1
  output logic signed [17:0] vec [3][3],    // depth 4: vector, component
  output logic signed [7:0]  vec_shift [3]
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
  end

endmodule
