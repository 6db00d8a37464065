// Top-side registers on the control and table ports of one partition.
module btu_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // partition reset
  output logic         part_rst_n,

  // table beat from the host
  input  logic         tbl_valid,
  input  logic [10:0]  tbl_addr,
  input  logic [63:0]  tbl_data,
  output logic         tbl_done,

  // credits from the partition's input buffer
  output logic         plink_credit,

  // credits for the result buffer
  input  logic         result_taken,
  input  logic         credit_enable,

  // partition pins
  output logic         part_tbl_valid,
  output logic [10:0]  part_tbl_addr,
  output logic [63:0]  part_tbl_data,
  input  logic         part_tbl_done,
  input  logic         part_plink_credit,
  output logic         part_flink_credit
);

  // RESET
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // TABLE BEAT AND INPUT CREDITS
  logic tbl_clk;

  btu_icg u_tbl_icg (
    .clk         (clk),
    .enable      (tbl_valid),
    .test_enable (scan_en),
    .gated_clk   (tbl_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_tbl_valid <= 1'b0;
      tbl_done <= 1'b0;
      plink_credit <= 1'b0;
    end else begin
      part_tbl_valid <= tbl_valid;
      tbl_done <= part_tbl_done;
      plink_credit <= part_plink_credit;
    end
  end

  always_ff @(posedge tbl_clk) begin
    part_tbl_addr <= tbl_addr;
    part_tbl_data <= tbl_data;
  end

  // RESULT CREDITS
  // Four initial credits go out once credit_enable rises, one per cycle in which no slot is freed,
  // so that an initial credit and a freed slot never share a pulse.
  logic [2:0] initial_credits;
  logic       initial_pulse;

  assign initial_pulse = credit_enable && initial_credits != 3'd0 && !result_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 3'd4;
      part_flink_credit <= 1'b0;
    end else begin
      part_flink_credit <= result_taken || initial_pulse;
      if (initial_pulse)
        initial_credits <= initial_credits - 3'd1;
    end
  end

endmodule
