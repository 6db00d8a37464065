// Staging of table write beats into whole-entry writes of a macro pair.
module btu_part_tblwrite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the pin registers
  input  logic         beat_valid,
  input  logic [10:0]  beat_addr,        // {type, interval, half}
  input  logic [63:0]  beat_data,

  // to the table
  output logic         write_start,      // write_enable rises at the coming edge
  output logic         write_enable,
  output logic [9:0]   write_index,
  output logic [127:0] write_data,

  output logic         done              // port register
);

  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_half;
  logic [63:0] high_half;

  assign write_start = beat_valid && beat_addr[0];

  // HALF 0
  btu_icg u_low_gate (
    .clk         (clk),
    .enable      (beat_valid && !beat_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat_data;
  end

  // HALF 1 AND INDEX
  btu_icg u_high_gate (
    .clk         (clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_half <= beat_data;
    write_index <= beat_addr[10:1];
  end

  assign write_data = {high_half, low_half};

  // WRITE AND DONE
  // Done rises on the edge at which the macros write the entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      write_enable <= write_start;
      done <= write_enable;
    end
  end

endmodule
