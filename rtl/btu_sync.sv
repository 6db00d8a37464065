// Two-flop synchronizer for level signals from another clock domain.
module btu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset: the stages only track their input, and a reset value would hide a level that is still high.
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    sync_out <= stage1;
  end

endmodule
