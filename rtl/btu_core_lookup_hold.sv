// Delay of a Hermite operand between fixed offsets from the coefficients, in registers that load once per interval.
module btu_core_lookup_hold
  import btu_core_schedule_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int FROM = 0,               // offset from the coefficients at which data_in is valid
  parameter int TO = 0                  // offset at which data_out is read
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                mode,             // 0 angle, 1 dihedral
  input  logic [A_II-1:0]     angle_phase,
  input  logic [D_II-1:0]     dihedral_phase,
  input  logic [WIDTH-1:0]    data_in,
  output logic [WIDTH-1:0]    data_out
);

  localparam int SHORT_II = A_II < D_II ? A_II : D_II;
  localparam int STAGES = (TO - FROM + SHORT_II - 1) / SHORT_II;
  localparam int ANGLE_TAP = (TO - FROM + A_II - 1) / A_II - 1;
  localparam int DIHEDRAL_TAP = (TO - FROM + D_II - 1) / D_II - 1;
  localparam int ANGLE_PHASE = (A_D_LOOKUP + FROM + 2 * A_II) % A_II;
  localparam int DIHEDRAL_PHASE = (D_D_LOOKUP + FROM + 2 * D_II) % D_II;

  localparam bit SELECT = ANGLE_TAP != DIHEDRAL_TAP;
  localparam int DIHEDRAL_FROM = DIHEDRAL_TAP > 0 ? DIHEDRAL_TAP - 1 : 0;

  logic             hold_clk;
  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] dihedral_in;

  btu_icg u_icg (
    .clk         (clk),
    .enable      (angle_phase[ANGLE_PHASE] || dihedral_phase[DIHEDRAL_PHASE]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Where the taps differ, the kind selects at the input of the last stage, so the reader sees a register.
  // Both taps load at the same edges, and the kind changes only while no term is in flight.
  assign dihedral_in = DIHEDRAL_TAP == 0 ? data_in : stage[DIHEDRAL_FROM];

  always_ff @(posedge hold_clk) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      if (SELECT && i == STAGES - 1) begin
        stage[i] <= mode ? dihedral_in : stage[i-1];
      end else begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign data_out = SELECT ? stage[STAGES-1] : stage[ANGLE_TAP];

endmodule
