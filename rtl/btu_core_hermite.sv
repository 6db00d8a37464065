// Cubic Hermite energy and slope of one table interval, on its own wide multiplier at fixed offsets.
module btu_core_hermite
  import btu_core_schedule_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mode,             // 0 angle, 1 dihedral
  input  logic [A_II-1:0]     angle_phase,      // one-hot phase, zero outside angle mode
  input  logic [D_II-1:0]     dihedral_phase,
  input  logic                arrive,           // a term's coefficients arrive this cycle
  input  logic [127:0]        coeff,
  input  logic [15:0]         fraction,         // three cycles before coeff
  output logic [31:0]         energy,           // eighteen edges after coeff
  output logic signed [17:0]  slope_normal,     // fifteen edges after coeff
  output logic signed [7:0]   slope_shift
);

  // Offsets of the four products after the coefficients arrive; distinct modulo every interval.
  localparam int ISSUE_H1 = 2;
  localparam int ISSUE_H2 = 7;
  localparam int ISSUE_H4 = 9;
  localparam int ISSUE_H3 = 12;
  localparam int H1_READY = ISSUE_H1 + MUL_LATENCY;
  localparam int H2_READY = ISSUE_H2 + MUL_LATENCY;
  localparam int H4_READY = ISSUE_H4 + MUL_LATENCY;
  localparam int H3_READY = ISSUE_H3 + MUL_LATENCY;

  function automatic int issue_offset(int index);
    return pick(index, ISSUE_H1, ISSUE_H2, ISSUE_H4, ISSUE_H3);
  endfunction

  logic signed [31:0] v_lo;
  logic signed [31:0] d_lo;
  logic signed [31:0] v_hi;
  logic signed [31:0] d_hi;
  logic signed [32:0] rise;
  logic signed [32:0] rise_q;
  logic signed [33:0] ends_q;
  logic signed [33:0] pull_q;
  logic signed [37:0] cubic;
  logic signed [37:0] square;
  logic signed [37:0] square_held;
  logic signed [31:0] value_held;
  logic signed [31:0] slope_h2;
  logic signed [31:0] slope_h4;
  logic [15:0]        fraction_held [4];
  logic signed [37:0] linear;
  logic signed [37:0] derivative;
  logic signed [37:0] derivative_held;
  logic signed [37:0] constant;
  logic signed [38:0] energy_sum;
  logic signed [37:0] slope_sum [1];
  logic signed [17:0] slope_norm [1];
  logic signed [55:0] product;
  logic signed [37:0] part;
  logic signed [17:0] x;
  logic signed [37:0] y;
  logic [H3_READY-1:0] in_flight;
  logic [3:0]         issue;
  logic               unit_clk;

  // COEFFICIENTS
  assign v_lo = coeff[31:0];
  assign d_lo = coeff[63:32];
  assign v_hi = coeff[95:64];
  assign d_hi = coeff[127:96];
  assign rise = 33'(v_hi) - 33'(v_lo);

  always_ff @(posedge clk) begin
    rise_q <= rise;
    ends_q <= 34'(d_lo) + 34'(d_hi);
    pull_q <= (34'(d_lo) <<< 1) + 34'(d_hi);
  end

  always_ff @(posedge clk) begin
    cubic <= 38'(ends_q) - (38'(rise_q) <<< 1);
    square <= 38'(rise_q) + (38'(rise_q) <<< 1) - 38'(pull_q);
  end

  // OPERAND DELAYS
  // The fraction is valid three cycles before the coefficients.

  for (genvar i = 0; i < 4; i++) begin : g_fraction
    btu_core_lookup_hold #(.WIDTH(16), .FROM(-3), .TO(issue_offset(i))) u_hold (
      .clk            (clk),
      .scan_en        (scan_en),
      .mode           (mode),
      .angle_phase    (angle_phase),
      .dihedral_phase (dihedral_phase),
      .data_in        (fraction),
      .data_out       (fraction_held[i])
    );
  end

  btu_core_lookup_hold #(.WIDTH(38), .FROM(ISSUE_H1), .TO(H1_READY)) u_square (
    .clk            (clk),
    .scan_en        (scan_en),
    .mode           (mode),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .data_in        (square),
    .data_out       (square_held)
  );

  btu_core_lookup_hold #(.WIDTH(38), .FROM(H1_READY + 1), .TO(ISSUE_H4)) u_derivative (
    .clk            (clk),
    .scan_en        (scan_en),
    .mode           (mode),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .data_in        (derivative),
    .data_out       (derivative_held)
  );

  btu_core_lookup_hold #(.WIDTH(32), .FROM(0), .TO(H2_READY)) u_slope_h2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .mode           (mode),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .data_in        (d_lo),
    .data_out       (slope_h2)
  );

  btu_core_lookup_hold #(.WIDTH(32), .FROM(0), .TO(H4_READY)) u_slope_h4 (
    .clk            (clk),
    .scan_en        (scan_en),
    .mode           (mode),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .data_in        (d_lo),
    .data_out       (slope_h4)
  );

  btu_core_lookup_hold #(.WIDTH(32), .FROM(0), .TO(H3_READY)) u_value (
    .clk            (clk),
    .scan_en        (scan_en),
    .mode           (mode),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .data_in        (v_lo),
    .data_out       (value_held)
  );

  // WIDE MULTIPLIER
  assign issue[0] = angle_phase[(A_D_LOOKUP + ISSUE_H1) % A_II] || dihedral_phase[(D_D_LOOKUP + ISSUE_H1) % D_II];
  assign issue[1] = angle_phase[(A_D_LOOKUP + ISSUE_H2) % A_II] || dihedral_phase[(D_D_LOOKUP + ISSUE_H2) % D_II];
  assign issue[2] = angle_phase[(A_D_LOOKUP + ISSUE_H4) % A_II] || dihedral_phase[(D_D_LOOKUP + ISSUE_H4) % D_II];
  assign issue[3] = angle_phase[(A_D_LOOKUP + ISSUE_H3) % A_II] || dihedral_phase[(D_D_LOOKUP + ISSUE_H3) % D_II];

  always_comb begin
    x = '0;
    y = '0;
    if (issue[0]) begin
      x = {2'b00, fraction_held[0]};
      y = cubic;
    end
    if (issue[1]) begin
      x = {2'b00, fraction_held[1]};
      y = linear;
    end
    if (issue[2]) begin
      x = {2'b00, fraction_held[2]};
      y = derivative_held;
    end
    if (issue[3]) begin
      x = {2'b00, fraction_held[3]};
      y = constant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[H3_READY-2:0], arrive};
    end
  end

  btu_icg u_icg (
    .clk         (clk),
    .enable      (arrive || in_flight != '0),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  btu_core_mul #(
    .WIDTH_Y (38)
  ) u_mul (
    .clk     (unit_clk),
    .x       (x),
    .y       (y),
    .product (product)
  );

  assign part = 38'(product >>> 16);

  // SECOND OPERANDS
  always_ff @(posedge clk) begin
    linear <= square_held + part;
    derivative <= (square_held <<< 1) + part + (part <<< 1);
  end

  // THIRD OPERAND
  always_ff @(posedge clk) begin
    constant <= 38'(slope_h2) + part;
  end

  // SLOPE
  always_ff @(posedge clk) begin
    slope_sum[0] <= 38'(slope_h4) + part;
  end

  btu_core_norm #(
    .WIDTH_IN  (38),
    .WIDTH_OUT (18),
    .COUNT     (1)
  ) u_slope_norm (
    .clk    (clk),
    .value  (slope_sum),
    .normal (slope_norm),
    .shift  (slope_shift)
  );

  assign slope_normal = slope_norm[0];

  // ENERGY
  always_ff @(posedge clk) begin
    energy_sum <= 39'(value_held) + 39'(part);
  end

  always_ff @(posedge clk) begin
    if (energy_sum[38:31] != {8{energy_sum[38]}}) begin
      energy <= energy_sum[38] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      energy <= energy_sum[31:0];
    end
  end

endmodule
