// Per-type energy sums of retired results, with the snapshot for register reads.
module btu_host_energy
  import btu_pkg::*;
(
  input  logic              clk,          // clk_core
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              energy_valid,
  input  logic [3:0]        energy_type,
  input  logic [31:0]       energy_value,

  input  logic              clear,        // zero every sum on this edge
  input  logic              snapshot_load,
  input  logic [3:0]        read_type,
  output logic [31:0]       read_low,     // bits 31:0 of the sum of read_type
  output logic [15:0]       snapshot_high
);

  // INPUT STAGE
  logic                    add_valid;
  logic [3:0]              add_type;
  logic [ENERGY_W-1:0]     add_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_type <= energy_type;
    add_value <= energy_value;
  end

  // SHARED ADDER
  logic [ENERGY_SUM_W-1:0] sum [TYPES];
  logic [ENERGY_SUM_W-1:0] addend;
  logic [ENERGY_SUM_W-1:0] sum_next;
  logic                    zero;

  assign addend = {{(ENERGY_SUM_W - ENERGY_W){add_value[ENERGY_W-1]}}, add_value};
  assign zero = !rst_n || clear;

  // A result that reaches the sums on the clearing edge is cleared with them.
  assign sum_next = zero ? '0 : sum[add_type] + addend;

  // SUM REGISTERS
  // Every sum loads the shared next value, and its own clock gate decides which one takes it.
  for (genvar t = 0; t < TYPES; t++) begin : g_sum
    logic sum_enable;
    logic sum_clk;

    assign sum_enable = zero || (add_valid && add_type == t);

    btu_icg u_icg (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    logic [ENERGY_SUM_W-1:0] value;

    always_ff @(posedge sum_clk) begin
      value <= sum_next;
    end

    assign sum[t] = value;
  end

  // SNAPSHOT
  // Only the upper 16 bits are kept, because the low read returns bits 31:0 of the same sum on the same edge.
  logic [ENERGY_SUM_W-1:0] read_sum;
  logic                    snapshot_enable;
  logic                    snapshot_clk;

  assign read_sum = sum[read_type];
  assign read_low = read_sum[31:0];
  assign snapshot_enable = !rst_n || snapshot_load;

  btu_icg u_snapshot_icg (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot_high <= '0;
    end else begin
      snapshot_high <= read_sum[47:32];
    end
  end

endmodule
