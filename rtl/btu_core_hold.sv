// Delay of one value along the term schedule, in registers that load once per initiation interval.
module btu_core_hold #(
  parameter int WIDTH = 1,
  parameter int FROM = 0,               // depth at which data_in is valid
  parameter int TO = 0,                 // depth at which data_out is read
  parameter int II = 1
) (
  input  logic [II-1:0]    phase_clk,   // one gated clock per phase of the schedule
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int STAGES = (TO - FROM + II - 1) / II;

  // A register loaded in the phase of FROM holds its term for the next II depths.
  if (STAGES == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge phase_clk[FROM % II]) begin
      stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign data_out = stage[STAGES-1];
  end

endmodule
