// Two-entry skid buffer behind the term port, with a registered ready.
module btu_stream_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        term_valid,
  output logic        term_ready,
  input  logic [44:0] term_data,
  input  logic        term_enable,
  output logic        term_accept,

  output logic        head_valid,
  output logic [44:0] head_data,
  input  logic        head_pop,
  output logic        empty
);

  logic [1:0]       filled;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       load;
  logic [1:0]       unload;
  logic [1:0]       filled_next;
  logic [1:0]       entry_clk;
  logic [1:0][44:0] entry;

  assign term_accept = term_valid && term_ready;
  assign head_valid = filled[read_slot];
  assign head_data = entry[read_slot];
  assign empty = ~|filled;

  // OCCUPANCY
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load[s] = term_accept && (write_slot == 1'(s));
      unload[s] = head_pop && (read_slot == 1'(s));
    end
  end

  assign filled_next = (filled | load) & ~unload;

  // Ready is set a cycle ahead, so it falls while one free slot is left for the term that may still arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      term_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      write_slot <= write_slot ^ term_accept;
      read_slot <= read_slot ^ head_pop;
      term_ready <= term_enable && !(&filled_next);
    end
  end

  // ENTRIES
  for (genvar s = 0; s < 2; s++) begin : g_entry
    btu_icg u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[s])
    );

    logic [44:0] value;

    always_ff @(posedge entry_clk[s]) begin
      value <= term_data;
    end

    assign entry[s] = value;
  end

endmodule
