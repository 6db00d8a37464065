// Multiplier lanes and auxiliary units, each running its own multiplies of the schedule.
module btu_core_lanes
  import btu_core_schedule_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [A_II-1:0]     angle_phase,          // one-hot phase, zero outside angle mode
  input  logic [D_II-1:0]     dihedral_phase,
  input  logic [DEPTH:0]      valid,                // a term sits at this depth
  input  logic signed [17:0]  angle_x [A_OPS],
  input  logic signed [17:0]  angle_y [A_OPS],
  input  logic signed [17:0]  dihedral_x [D_OPS],
  input  logic signed [17:0]  dihedral_y [D_OPS],
  output logic signed [35:0]  product [UNITS]
);

  logic [A_OPS-1:0] angle_select;
  logic [D_OPS-1:0] dihedral_select;

  // OPERATION SELECT
  for (genvar k = 0; k < A_OPS; k++) begin : g_angle_select
    assign angle_select[k] = angle_phase[a_issue(k) % A_II];
  end

  for (genvar k = 0; k < D_OPS; k++) begin : g_dihedral_select
    assign dihedral_select[k] = dihedral_phase[d_issue(k) % D_II];
  end

  // UNITS
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic signed [17:0]     x;
    logic signed [17:0]     y;
    logic                   issue;
    logic [2:0]             in_flight;
    logic                   unit_clk;
    logic signed [17:0]     x_term [A_OPS + D_OPS];
    logic signed [17:0]     y_term [A_OPS + D_OPS];
    logic [A_OPS+D_OPS-1:0] issue_term;

    // Operands of the one multiply of this phase, OR-ed because at most one is selected.

    for (genvar k = 0; k < A_OPS; k++) begin : g_angle_term
      if (a_unit(k) == u) begin : g_on
        assign x_term[k] = angle_select[k] ? angle_x[k] : '0;
        assign y_term[k] = angle_select[k] ? angle_y[k] : '0;
        assign issue_term[k] = angle_select[k] && valid[a_issue(k)];
      end else begin : g_off
        assign x_term[k] = '0;
        assign y_term[k] = '0;
        assign issue_term[k] = 1'b0;
      end
    end

    for (genvar k = 0; k < D_OPS; k++) begin : g_dihedral_term
      if (d_unit(k) == u) begin : g_on
        assign x_term[A_OPS+k] = dihedral_select[k] ? dihedral_x[k] : '0;
        assign y_term[A_OPS+k] = dihedral_select[k] ? dihedral_y[k] : '0;
        assign issue_term[A_OPS+k] = dihedral_select[k] && valid[d_issue(k)];
      end else begin : g_off
        assign x_term[A_OPS+k] = '0;
        assign y_term[A_OPS+k] = '0;
        assign issue_term[A_OPS+k] = 1'b0;
      end
    end

    always_comb begin
      x = '0;
      y = '0;
      for (int k = 0; k < A_OPS + D_OPS; k++) begin
        x = x | x_term[k];
        y = y | y_term[k];
      end
    end

    assign issue = issue_term != '0;

    // Keep the unit clocked while one of its multiplies is in its pipeline.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[1:0], issue};
      end
    end

    btu_icg u_icg (
      .clk         (clk),
      .enable      (issue || in_flight != 3'd0),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    btu_core_mul #(
      .WIDTH_Y (18)
    ) u_mul (
      .clk     (unit_clk),
      .x       (x),
      .y       (y),
      .product (product[u])
    );
  end

endmodule
