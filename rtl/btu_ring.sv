// Pass-through stages of the chip's ring segment.
module btu_ring
  import btu_pkg::*;
(
  input  logic              clk,        // clk_ring
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out
);

  // Exactly two stages with no enable, reset or clock gate, because the other ring stops count on two edges.
  logic [RING_W-1:0] stage_west;
  logic [RING_W-1:0] stage_east;

  always_ff @(posedge clk) begin
    stage_west <= ring_in;
    stage_east <= stage_west;
  end

  assign ring_out = stage_east;

endmodule
