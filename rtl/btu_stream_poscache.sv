// Position cache: four single-port banks written from the position port and read by the gather.
module btu_stream_poscache (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pos_valid,
  output logic             pos_ready,
  input  logic [9:0]       pos_bead,
  input  logic [63:0]      pos_data,
  input  logic             pos_enable,
  input  logic             term_accept,

  input  logic [3:0]       bank_read,
  input  logic [3:0][7:0]  bank_row,
  output logic [3:0][63:0] bank_data
);

  // PORT REGISTERS
  // Ready also falls on the first term's own edge, because pos_enable only follows a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_ready <= 1'b0;
    end else begin
      pos_ready <= pos_enable && !term_accept;
    end
  end

  // The write strobes have no reset: a position accepted on the edge that starts a reset must still be written.
  logic        write_valid;
  logic [9:0]  write_bead;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    write_valid <= pos_valid && pos_ready;
    write_bead <= pos_bead;
    write_data <= {1'b0, pos_data[62:0]};
  end

  // BANK REGISTERS
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [63:0]      bank_wdata;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] <= write_valid && write_bead[1:0] == 2'(b);
      bank_ce[b] <= (write_valid && write_bead[1:0] == 2'(b)) || bank_read[b];
      bank_addr[b] <= (write_valid && write_bead[1:0] == 2'(b)) ? write_bead[9:2] : bank_row[b];
    end
    bank_wdata <= write_data;
  end

  // Positions load only between batches, and the first term of a batch reaches the bank registers two
  // cycles after its acceptance, one after the last position's write, so the two never meet.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && (|bank_read)));
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    btu_sram_sp256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_data[b])
    );
  end

endmodule
