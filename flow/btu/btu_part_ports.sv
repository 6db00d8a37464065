// Ports of the hardened partition, read by the top's synthesis as a black box.
module btu_part
  import btu_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        plink_valid,
  input  logic        plink_kind,
  input  logic [3:0]  plink_type,
  input  logic [255:0] plink_pos,
  output logic        plink_credit,

  output logic        flink_valid,
  output logic [255:0] flink_frc,
  output logic [31:0] flink_energy,
  input  logic        flink_credit,

  input  logic        tbl_valid,
  input  logic [10:0] tbl_addr,
  input  logic [63:0] tbl_data,
  output logic        tbl_done,

  input  logic        scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);
endmodule
