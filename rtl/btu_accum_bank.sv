// One force accumulator bank: two register-file macros and the read-add-write pipeline.
module btu_accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // force update from the scatter
  input  logic        update_valid,
  input  logic [7:0]  update_tag,        // bead[9:2]: macro and row
  input  logic [62:0] update_force,

  // drain read, which also clears the row
  input  logic        drain_valid,
  input  logic [7:0]  drain_tag,
  output logic        drain_out_valid,
  output logic [62:0] drain_out_data,

  // self-clear after reset, one row of both macros per cycle
  input  logic        clear_valid,
  input  logic [6:0]  clear_row,

  output logic        busy
);

  // PIPELINE STATE
  logic s0_valid;                          // update register, read address to the macro
  logic s1_valid;                          // macro read in progress
  logic s2_valid;                          // read data registered
  logic s3_write_low;                      // add register, written at the next edge
  logic s3_write_high;
  logic s3_forward;
  logic h1_valid;                          // sums written one and two edges ago
  logic h2_valid;

  // STAGE DATA
  logic [7:0]  s0_tag;
  logic [62:0] s0_force;
  logic        s0_drain;
  logic [7:0]  s1_tag;
  logic [62:0] s1_force;
  logic        s1_drain;
  logic [7:0]  s2_tag;
  logic [62:0] s2_force;
  logic        s2_drain;
  logic [62:0] s2_read;                    // row as read from the macro
  logic [7:0]  s3_tag;
  logic [6:0]  s3_row;
  logic [62:0] s3_data;
  logic [7:0]  h1_tag;
  logic [62:0] h1_data;
  logic [7:0]  h2_tag;
  logic [62:0] h2_data;
  logic [62:0] old_sum;
  logic [62:0] new_sum;
  logic [63:0] read_low;
  logic [63:0] read_high;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_write_low <= 1'b0;
      s3_write_high <= 1'b0;
      s3_forward <= 1'b0;
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      s0_valid <= update_valid || drain_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_write_low <= clear_valid || (s2_valid && !s2_tag[7]);
      s3_write_high <= clear_valid || (s2_valid && s2_tag[7]);
      s3_forward <= s2_valid;
      h1_valid <= s3_forward;
      h2_valid <= h1_valid;
    end
  end

  // PIPELINE CLOCK GATE
  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = update_valid || drain_valid || clear_valid || s0_valid || s1_valid || s2_valid || s3_forward || h1_valid;

  btu_icg u_pipe_icg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // MACROS
  btu_sram_rf128x64 u_macro_low (
    .clk   (clk),
    .ren   (s0_valid && !s0_tag[7]),
    .raddr (s0_tag[6:0]),
    .rdata (read_low),
    .wen   (s3_write_low),
    .waddr (s3_row),
    .wdata ({1'b0, s3_data})
  );

  btu_sram_rf128x64 u_macro_high (
    .clk   (clk),
    .ren   (s0_valid && s0_tag[7]),
    .raddr (s0_tag[6:0]),
    .rdata (read_high),
    .wen   (s3_write_high),
    .waddr (s3_row),
    .wdata ({1'b0, s3_data})
  );

  // DATA STAGES
  always_ff @(posedge pipe_clk) begin
    s0_tag <= drain_valid ? drain_tag : update_tag;
    s0_force <= update_force;
    s0_drain <= drain_valid;

    s1_tag <= s0_tag;
    s1_force <= s0_force;
    s1_drain <= s0_drain;

    s2_tag <= s1_tag;
    s2_force <= s1_force;
    s2_drain <= s1_drain;
    s2_read <= s1_tag[7] ? read_high[62:0] : read_low[62:0];

    s3_tag <= s2_tag;
    if (clear_valid) begin
      s3_row <= clear_row;
      s3_data <= 63'd0;
    end else begin
      s3_row <= s2_tag[6:0];
      s3_data <= s2_drain ? 63'd0 : new_sum;
    end

    h1_tag <= s3_tag;
    h1_data <= s3_data;
    h2_tag <= h1_tag;
    h2_data <= h1_data;
  end

  // FORWARDING
  // An update that entered 1, 2 or 3 cycles after an earlier one to the same bead read the row
  // before that sum was written. The newest matching sum replaces the read data.
  always_comb begin
    if (s3_forward && s3_tag == s2_tag)
      old_sum = s3_data;
    else if (h1_valid && h1_tag == s2_tag)
      old_sum = h1_data;
    else if (h2_valid && h2_tag == s2_tag)
      old_sum = h2_data;
    else
      old_sum = s2_read;
  end

  // Each component wraps modulo 2^21.
  assign new_sum[20:0] = old_sum[20:0] + s2_force[20:0];
  assign new_sum[41:21] = old_sum[41:21] + s2_force[41:21];
  assign new_sum[62:42] = old_sum[62:42] + s2_force[62:42];

  assign drain_out_valid = s2_valid && s2_drain;
  assign drain_out_data = old_sum;

  assign busy = s0_valid || s1_valid || s2_valid || s3_write_low || s3_write_high;

  // The clear takes the add register, so it must never meet an update.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(clear_valid && (s0_valid || s1_valid || s2_valid)));
  end

endmodule
