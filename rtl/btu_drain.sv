// Force drain: reads and clears every bead in order and streams it out on the force port.
module btu_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // control
  input  logic             drain_start,      // pulse from the host
  input  logic             unit_quiet,       // nothing in flight, terms stopped
  output logic             drain_busy,       // pending or running
  output logic             drain_done,       // bead 1023 taken

  // bank reads
  output logic [3:0]       read_valid,       // one bank per cycle, bead[1:0]
  output logic [7:0]       read_tag,
  input  logic [3:0]       data_valid,
  input  logic [3:0][62:0] data,

  // force port
  output logic             frc_valid,
  input  logic             frc_ready,
  output logic [9:0]       frc_bead,
  output logic [63:0]      frc_data,
  output logic             frc_last
);

  // Six beads may be between issue and the host: three in the bank pipeline, then the buffer and
  // the output register. Six covers the loop from issue to a taken transfer, so the drain runs
  // at one bead per cycle while frc_ready stays high.
  localparam int SLOTS = 6;
  localparam int DEPTH = SLOTS - 1;

  // STATE
  logic        pending;
  logic        running;
  logic [10:0] next_bead;                 // bit 10 set once bead 1023 is issued
  logic [2:0]  outstanding;
  logic        issue;
  logic        take;

  assign issue = running && !next_bead[10] && outstanding != 3'(SLOTS);
  assign take = frc_valid && frc_ready;
  assign drain_done = take && frc_last;
  assign drain_busy = pending || running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      next_bead <= 11'd0;
      outstanding <= 3'd0;
    end else begin
      if (drain_start && !pending && !running)
        pending <= 1'b1;
      else if (pending && unit_quiet)
        pending <= 1'b0;

      if (pending && unit_quiet)
        running <= 1'b1;
      else if (drain_done)
        running <= 1'b0;

      if (pending)
        next_bead <= 11'd0;
      else if (issue)
        next_bead <= next_bead + 11'd1;

      outstanding <= outstanding + 3'(issue) - 3'(take);
    end
  end

  // BANK READS
  always_comb begin
    for (int b = 0; b < 4; b++)
      read_valid[b] = issue && next_bead[1:0] == 2'(b);
  end

  assign read_tag = next_bead[9:2];

  // BUFFER
  // Beads were issued one per cycle in order, so at most one bank returns data in a cycle.
  logic        arrive;
  logic [62:0] arrive_data;
  logic [62:0] buffer_q [DEPTH];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic        load;

  always_comb begin
    arrive = data_valid != 4'd0;
    arrive_data = 63'd0;
    for (int b = 0; b < 4; b++)
      arrive_data = arrive_data | ({63{data_valid[b]}} & data[b]);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic        entry_clk;
    logic [62:0] entry;

    btu_icg u_icg (
      .clk         (clk),
      .enable      (arrive && buffer_write == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrive_data;
    end

    assign buffer_q[i] = entry;
  end

  assign load = buffer_count != 3'd0 && (!frc_valid || frc_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 3'd0;
      buffer_read <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (arrive)
        buffer_write <= buffer_write == 3'(DEPTH - 1) ? 3'd0 : buffer_write + 3'd1;
      if (load)
        buffer_read <= buffer_read == 3'(DEPTH - 1) ? 3'd0 : buffer_read + 3'd1;
      buffer_count <= buffer_count + 3'(arrive) - 3'(load);
    end
  end

  // OUTPUT REGISTER
  logic out_clk;
  logic next_valid;

  btu_icg u_out_icg (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    frc_data <= {1'b0, buffer_q[buffer_read]};
  end

  assign next_valid = load || (frc_valid && !frc_ready);

  // The bead counter wraps to 0 after bead 1023, ready for the next drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frc_valid <= 1'b0;
      frc_bead <= 10'd0;
      frc_last <= 1'b0;
    end else begin
      frc_valid <= next_valid;
      if (take)
        frc_bead <= frc_bead + 10'd1;
      frc_last <= next_valid && (take ? frc_bead == 10'd1022 : frc_bead == 10'd1023);
    end
  end

  // OVERFLOW CHECK
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(arrive && buffer_count == 3'(DEPTH) && !load));
  end

endmodule
