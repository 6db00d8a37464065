// Delay of one value to several later depths, sharing the registers that load once per initiation interval.
module btu_core_chain
  import btu_core_schedule_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int FROM = 0,               // depth at which data_in is valid
  parameter int LAST = 0,               // deepest reader
  parameter int II = 1,
  localparam int STAGES = hold_stages(FROM, LAST, II)
) (
  input  logic [II-1:0]    phase_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] tap [STAGES+1]   // a reader at depth TO takes tap[hold_stages(FROM, TO, II)]
);

  assign tap[0] = data_in;

  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    logic [WIDTH-1:0] stage;

    always_ff @(posedge phase_clk[FROM % II]) begin
      stage <= tap[i-1];
    end

    assign tap[i] = stage;
  end

endmodule
