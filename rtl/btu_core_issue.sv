// Both operands of one multiply, each held from its own depth to the issue depth.
module btu_core_issue #(
  parameter int X_FROM = 0,
  parameter int Y_FROM = 0,
  parameter int AT = 0,
  parameter int II = 1
) (
  input  logic [II-1:0]       phase_clk,
  input  logic signed [17:0]  x_in,
  input  logic signed [17:0]  y_in,
  output logic signed [17:0]  x,
  output logic signed [17:0]  y
);

  btu_core_hold #(.WIDTH(18), .FROM(X_FROM), .TO(AT), .II(II)) u_x (
    .phase_clk (phase_clk),
    .data_in   (x_in),
    .data_out  (x)
  );

  btu_core_hold #(.WIDTH(18), .FROM(Y_FROM), .TO(AT), .II(II)) u_y (
    .phase_clk (phase_clk),
    .data_in   (y_in),
    .data_out  (y)
  );

endmodule
