// Result buffer of one partition, written straight from the force link pins.
module btu_results (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // force link pins
  input  logic              flink_valid,
  input  logic [255:0]      flink_frc,
  input  logic [31:0]       flink_energy,

  // entries, read by the scatter through a one-hot select
  output logic [3:0][251:0] entry_frc,        // four beads of {fz, fy, fx}
  output logic [3:0][31:0]  entry_energy,
  output logic [3:0]        entry_head,       // one-hot, oldest entry
  output logic              head_valid,
  input  logic              take,

  output logic              empty
);

  logic [3:0] entry_tail;                     // one-hot, next entry to write
  logic [2:0] count;

  // ENTRIES
  // The entries are the top-side registers of the link, so they sit next to the partition's pins.
  // The four entries match the partition's four flink credits.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [251:0] frc;
    logic [31:0]  energy;

    btu_icg u_icg (
      .clk         (clk),
      .enable      (flink_valid && entry_tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Bit 63 of each bead is zero on the link and is not kept.
    always_ff @(posedge entry_clk) begin
      for (int k = 0; k < 4; k++)
        frc[63*k +: 63] <= flink_frc[64*k +: 63];
      energy <= flink_energy;
    end

    assign entry_frc[i] = frc;
    assign entry_energy[i] = energy;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tail <= 4'b0001;
      entry_head <= 4'b0001;
      count <= 3'd0;
    end else begin
      if (flink_valid)
        entry_tail <= {entry_tail[2:0], entry_tail[3]};
      if (take)
        entry_head <= {entry_head[2:0], entry_head[3]};
      count <= count + 3'(flink_valid) - 3'(take);
    end
  end

  assign head_valid = count != 3'd0;
  assign empty = count == 3'd0;

  // OVERFLOW CHECK
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(flink_valid && count == 3'd4 && !take));
  end

endmodule
