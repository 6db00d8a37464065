// Dispatch records of one partition: the beads, kind and type of every term in flight.
module btu_records #(
  parameter int DEPTH = 16                // as many as the streamer lets a partition have outstanding
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_kind,
  input  logic [3:0]   push_type,
  input  logic [39:0]  push_beads,

  output logic         head_kind,
  output logic [3:0]   head_type,
  output logic [39:0]  head_beads,
  input  logic         pop,

  output logic         empty
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]        tail;             // one-hot
  logic [DEPTH-1:0]        head;             // one-hot
  logic [COUNT_W-1:0]      count;
  logic [DEPTH-1:0][44:0]  entry;            // {kind, type, beads}

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [44:0] record;

    btu_icg u_icg (
      .clk         (clk),
      .enable      (push && tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= {push_kind, push_type, push_beads};
    end

    assign entry[i] = record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      if (pop)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // HEAD
  logic [44:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      head_entry = head_entry | ({45{head[i]}} & entry[i]);
  end

  assign {head_kind, head_type, head_beads} = head_entry;
  assign empty = count == '0;

  // OVERFLOW CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == COUNT_W'(DEPTH) && !pop));
      assert (!(pop && count == '0));
    end
  end

endmodule
