// Four-entry issue window that sends the oldest term able to reserve a partition to the position cache.
module btu_stream_window
  import btu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // skid buffer
  input  logic                 push_valid,
  input  logic [44:0]          push_data,
  output logic                 push_ready,

  // dispatch
  input  logic [1:0]           kind_open,         // a partition of this kind can take a term
  input  logic [1:0][1:0]      kind_part,         // round-robin choice for each kind
  output logic                 issue_valid,       // a term reserves a credit
  output logic [1:0]           issue_part,
  output logic [1:0]           waiting_kind,      // a term of this kind is in the window
  output logic                 head_valid,
  output logic                 head_kind,
  output logic                 empty,

  // gather, one pass per cycle
  output logic                 read_valid,
  output logic                 read_last,
  output logic [1:0]           read_part,
  output logic                 read_kind,
  output logic [3:0]           read_type,
  output logic [3:0][9:0]      read_bead,
  output logic [3:0]           read_load,         // beads that arrive in this pass
  output logic [3:0]           bank_read,
  output logic [3:0][7:0]      bank_row
);

  logic [3:0]            filled;                // slot 0 is the oldest
  logic [3:0]            slot_kind;
  logic [3:0][3:0]       slot_type;
  logic [3:0][3:0][9:0]  slot_bead;
  logic [3:0][3:0][1:0]  slot_pass;             // earlier beads of the term in the same bank
  logic [3:0][1:0]       slot_last;             // final gather pass
  logic [1:0]            gather_pass;           // pass of a split gather, 0 when none runs
  logic [1:0]            gather_part;

  // INCOMING TERM
  logic                  push_kind;
  logic [3:0]            push_type;
  logic [3:0][9:0]       push_bead;
  logic [3:0][1:0]       push_bank;
  logic [3:0][1:0]       push_pass;
  logic [1:0]            push_last;
  logic [1:0]            max_low;
  logic [1:0]            max_high;

  always_comb begin
    push_kind = push_data[TD_KIND];
    push_type = push_data[TD_TYPE +: 4];
    push_bead[0] = push_data[TD_BEAD0 +: 10];
    push_bead[1] = push_data[TD_BEAD1 +: 10];
    push_bead[2] = push_data[TD_BEAD2 +: 10];
    push_bead[3] = push_kind ? push_data[TD_BEAD3 +: 10] : 10'd0;

    push_bank[0] = push_bead[0][1:0];
    push_bank[1] = push_bead[1][1:0];
    push_bank[2] = push_bead[2][1:0];
    push_bank[3] = push_bead[3][1:0];

    push_pass[0] = 2'd0;
    push_pass[1] = 2'(push_bank[1] == push_bank[0]);
    push_pass[2] = 2'(push_bank[2] == push_bank[0]) + 2'(push_bank[2] == push_bank[1]);
    push_pass[3] = 2'd0;
    if (push_kind) begin
      push_pass[3] = 2'(push_bank[3] == push_bank[0]) + 2'(push_bank[3] == push_bank[1]) + 2'(push_bank[3] == push_bank[2]);
    end

    max_low = (push_pass[1] > push_pass[0]) ? push_pass[1] : push_pass[0];
    max_high = (push_pass[3] > push_pass[2]) ? push_pass[3] : push_pass[2];
    push_last = (max_high > max_low) ? max_high : max_low;
  end

  // SELECTION
  // A term whose beads share a bank is gathered only from slot 0, so it cannot hold the read ports
  // while an older term waits, and younger conflict-free terms pass it until then.
  logic                  busy;
  logic [3:0]            slot_ready;
  logic [3:0]            select;
  logic [3:0]            read_slot;
  logic [3:0][1:0]       read_pass;
  logic [1:0]            read_final;

  assign busy = gather_pass != 2'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_ready[i] = filled[i] && kind_open[slot_kind[i]] && (i == 0 || slot_last[i] == 2'd0) && !busy;
    end

    select[0] = slot_ready[0];
    select[1] = slot_ready[1] && !slot_ready[0];
    select[2] = slot_ready[2] && !(|slot_ready[1:0]);
    select[3] = slot_ready[3] && !(|slot_ready[2:0]);
  end

  assign issue_valid = |slot_ready;
  assign read_slot = busy ? 4'b0001 : select;
  assign read_valid = busy || issue_valid;

  always_comb begin
    read_kind = 1'b0;
    read_type = '0;
    read_bead = '0;
    read_pass = '0;
    read_final = '0;
    for (int i = 0; i < 4; i++) begin
      if (read_slot[i]) begin
        read_kind = read_kind | slot_kind[i];
        read_type = read_type | slot_type[i];
        read_bead = read_bead | slot_bead[i];
        read_pass = read_pass | slot_pass[i];
        read_final = read_final | slot_last[i];
      end
    end
  end

  assign read_last = read_final == gather_pass;
  assign issue_part = kind_part[read_kind];
  assign read_part = busy ? gather_part : issue_part;

  // BANK ADDRESSES
  logic [9:0] current_bead;

  always_comb begin
    bank_read = '0;
    bank_row = '0;
    for (int k = 0; k < 4; k++) begin
      current_bead = read_bead[k];
      read_load[k] = read_pass[k] == gather_pass;
      for (int b = 0; b < 4; b++) begin
        if (read_valid && read_load[k] && current_bead[1:0] == 2'(b) && (k < 3 || read_kind)) begin
          bank_read[b] = 1'b1;
          bank_row[b] = bank_row[b] | current_bead[9:2];
        end
      end
    end
  end

  // GATHER PASSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_pass <= 2'd0;
    end else if (read_valid && !read_last) begin
      gather_pass <= gather_pass + 2'd1;
    end else begin
      gather_pass <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      gather_part <= issue_part;
    end
  end

  // COMPACTION
  logic [3:0]            remove;
  logic [3:0]            shift;
  logic [4:0]            filled_above;
  logic [3:0]            kept;
  logic [3:0]            insert;
  logic [3:0]            slot_load;
  logic [3:0]            slot_clk;

  assign push_ready = !filled[3];
  assign remove = (read_valid && read_last) ? read_slot : 4'b0000;
  assign filled_above = {1'b0, filled};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shift[i] = |(remove & 4'((1 << (i + 1)) - 1));
      kept[i] = shift[i] ? filled_above[i + 1] : filled[i];
    end

    for (int i = 0; i < 4; i++) begin
      insert[i] = push_valid && push_ready && !kept[i] && (i == 0 || kept[(i + 3) % 4]);
      slot_load[i] = insert[i] || (shift[i] && filled_above[i + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= kept | insert;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    localparam int ABOVE = (i + 1) % 4;

    logic            kind;
    logic [3:0]      term_type;
    logic [3:0][9:0] bead;
    logic [3:0][1:0] pass;
    logic [1:0]      last;

    btu_icg u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      if (insert[i]) begin
        kind <= push_kind;
        term_type <= push_type;
        bead <= push_bead;
        pass <= push_pass;
        last <= push_last;
      end else begin
        kind <= slot_kind[ABOVE];
        term_type <= slot_type[ABOVE];
        bead <= slot_bead[ABOVE];
        pass <= slot_pass[ABOVE];
        last <= slot_last[ABOVE];
      end
    end

    assign slot_kind[i] = kind;
    assign slot_type[i] = term_type;
    assign slot_bead[i] = bead;
    assign slot_pass[i] = pass;
    assign slot_last[i] = last;
  end

  // STATUS
  always_comb begin
    waiting_kind = '0;
    for (int i = 0; i < 4; i++) begin
      if (filled[i]) begin
        waiting_kind[slot_kind[i]] = 1'b1;
      end
    end
  end

  assign head_valid = filled[0];
  assign head_kind = slot_kind[0];
  assign empty = !filled[0];

endmodule
