// Takes results from the partitions' buffers in turn and splits them into per-bank updates.
module btu_scatter
  import btu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // result buffers and the records of their oldest results
  input  logic [PARTS-1:0][3:0][251:0] entry_frc,
  input  logic [PARTS-1:0][3:0][31:0]  entry_energy,
  input  logic [PARTS-1:0][3:0]        entry_head,
  input  logic [PARTS-1:0]             head_valid,
  input  logic [PARTS-1:0]             head_kind,
  input  logic [PARTS-1:0][3:0]        head_type,
  input  logic [PARTS-1:0][39:0]       head_beads,
  output logic [PARTS-1:0]             take,

  // retired results
  output logic [PARTS-1:0]             part_retire,
  output logic                         energy_valid,
  output logic [3:0]                   energy_type,
  output logic [31:0]                  energy_value,

  // one update per bank and cycle
  output logic [3:0]                   update_valid,
  output logic [3:0][7:0]              update_tag,      // bead[9:2]
  output logic [3:0][62:0]             update_force,

  output logic                         busy
);

  // SCATTER REGISTER
  logic [3:0]        pending;                       // beads still to send
  logic [3:0][1:0]   bead_bank;
  logic [3:0][7:0]   bead_tag;
  logic [3:0][62:0]  bead_force;

  // PER-BANK SELECTION
  // Each bank takes the lowest pending bead that falls in it. A result whose beads share a bank
  // is spread over several cycles.
  logic [3:0] bank_hit [4];                          // pending beads of each bank
  logic [3:0] bank_pick [4];
  logic [3:0] sent;
  logic       ready;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_hit[b] = pending & {bead_bank[3] == 2'(b), bead_bank[2] == 2'(b), bead_bank[1] == 2'(b), bead_bank[0] == 2'(b)};
    assign bank_pick[b] = bank_hit[b] & (~bank_hit[b] + 4'd1);
    assign update_valid[b] = bank_hit[b] != 4'd0;
    assign update_tag[b] = ({8{bank_pick[b][0]}} & bead_tag[0]) | ({8{bank_pick[b][1]}} & bead_tag[1]) | ({8{bank_pick[b][2]}} & bead_tag[2]) | ({8{bank_pick[b][3]}} & bead_tag[3]);
    assign update_force[b] = ({63{bank_pick[b][0]}} & bead_force[0]) | ({63{bank_pick[b][1]}} & bead_force[1]) | ({63{bank_pick[b][2]}} & bead_force[2]) | ({63{bank_pick[b][3]}} & bead_force[3]);
  end

  assign sent = bank_pick[0] | bank_pick[1] | bank_pick[2] | bank_pick[3];
  assign ready = (pending & ~sent) == 4'd0;

  // ARBITRATION
  // Round robin from the partition after the last one served.
  logic [1:0]       turn;
  logic [PARTS-1:0] grant;
  logic [1:0]       grant_index;
  logic             grant_any;

  always_comb begin
    grant = '0;
    grant_index = turn;
    grant_any = 1'b0;
    for (int i = 0; i < PARTS; i++) begin
      if (!grant_any && head_valid[2'(turn + 2'(i))]) begin
        grant_any = 1'b1;
        grant_index = 2'(turn + 2'(i));
      end
    end
    if (grant_any)
      grant[grant_index] = 1'b1;
  end

  assign take = ready ? grant : '0;

  // SELECTED HEAD
  // One flat AND-OR over all sixteen buffer entries, selected by the grant and each buffer's head.
  logic [251:0] entry_pick_frc [PARTS*4];
  logic [31:0]  entry_pick_energy [PARTS*4];
  logic [251:0] pick_frc;
  logic [31:0]  pick_energy;
  logic         pick_kind;
  logic [3:0]   pick_type;
  logic [39:0]  pick_beads;

  for (genvar p = 0; p < PARTS; p++) begin : g_pick
    for (genvar i = 0; i < 4; i++) begin : g_entry
      assign entry_pick_frc[4*p+i] = {252{grant[p] && entry_head[p][i]}} & entry_frc[p][i];
      assign entry_pick_energy[4*p+i] = {32{grant[p] && entry_head[p][i]}} & entry_energy[p][i];
    end
  end

  always_comb begin
    pick_frc = '0;
    pick_energy = '0;
    for (int j = 0; j < PARTS*4; j++) begin
      pick_frc = pick_frc | entry_pick_frc[j];
      pick_energy = pick_energy | entry_pick_energy[j];
    end
  end

  assign pick_kind = |(grant & head_kind);
  assign pick_type = ({4{grant[0]}} & head_type[0]) | ({4{grant[1]}} & head_type[1]) | ({4{grant[2]}} & head_type[2]) | ({4{grant[3]}} & head_type[3]);
  assign pick_beads = ({40{grant[0]}} & head_beads[0]) | ({40{grant[1]}} & head_beads[1]) | ({40{grant[2]}} & head_beads[2]) | ({40{grant[3]}} & head_beads[3]);

  // LOAD
  logic load;
  logic load_clk;

  assign load = ready && grant_any;

  btu_icg u_load_icg (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      turn <= 2'd0;
      part_retire <= '0;
      energy_valid <= 1'b0;
    end else begin
      if (load) begin
        pending <= pick_kind ? 4'b1111 : 4'b0111;
        turn <= grant_index + 2'd1;
      end else begin
        pending <= pending & ~sent;
      end
      part_retire <= take;
      energy_valid <= load;
    end
  end

  always_ff @(posedge load_clk) begin
    bead_bank <= {pick_beads[31:30], pick_beads[21:20], pick_beads[11:10], pick_beads[1:0]};
    bead_tag <= {pick_beads[39:32], pick_beads[29:22], pick_beads[19:12], pick_beads[9:2]};
    bead_force <= pick_frc;
    energy_type <= pick_type;
    energy_value <= pick_energy;
  end

  assign busy = pending != 4'd0;

endmodule
