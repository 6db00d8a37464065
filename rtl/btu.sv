// Bonded-term unit: term streamer, four term partitions, force accumulation and the register port.
module btu
  import btu_pkg::*;
  import btu_core_schedule_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_ring,
  input  logic                clk_reg,
  input  logic                rst_reg_n,

  input  logic                term_valid,
  output logic                term_ready,
  input  logic [63:0]         term_data,

  input  logic                pos_valid,
  output logic                pos_ready,
  input  logic [9:0]          pos_bead,
  input  logic [63:0]         pos_data,

  output logic                frc_valid,
  input  logic                frc_ready,
  output logic [9:0]          frc_bead,
  output logic [63:0]         frc_data,
  output logic                frc_last,

  input  logic [RING_W-1:0]   ring_in,
  output logic [RING_W-1:0]   ring_out,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                scan_en,
  input  logic [SCAN_W-1:0]   scan_in,
  output logic [SCAN_W-1:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  btu_sync u_core_reset_sync (
    .clk      (clk_core),
    .async_in (rst_core_n),
    .sync_out (core_rst_n)
  );

  btu_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .async_in (rst_reg_n),
    .sync_out (reg_rst_n)
  );

  // The front end's own view of the core reset, to refuse an acknowledge from a core in reset.
  logic core_run_reg;

  btu_sync u_core_reset_reg_sync (
    .clk      (clk_reg),
    .async_in (rst_core_n),
    .sync_out (core_run_reg)
  );

  // RING
  btu_ring u_ring (
    .clk      (clk_ring),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // REGISTER PORT
  logic         xreq;
  logic         xack;
  logic         xreq_we;
  logic [15:0]  xreq_addr;
  logic [31:0]  xreq_wdata;
  logic [127:0] xreq_entry;
  logic [31:0]  xack_rdata;
  logic         core_up;
  logic         front_go;

  btu_regif u_regif (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_run   (core_run_reg),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xreq       (xreq),
    .xack       (xack),
    .xreq_we    (xreq_we),
    .xreq_addr  (xreq_addr),
    .xreq_wdata (xreq_wdata),
    .xreq_entry (xreq_entry),
    .xack_rdata (xack_rdata),
    .core_up    (core_up),
    .front_go   (front_go)
  );

  // The core's release from the front end after a core reset (btu_ctrl, btu_regif).
  logic front_go_core;

  btu_sync u_front_go_sync (
    .clk      (clk_core),
    .async_in (front_go),
    .sync_out (front_go_core)
  );

  // HOST SIDE OF THE CORE
  logic              unit_idle;
  logic              unit_quiet;
  logic              drain_busy;
  logic              drain_done;
  logic              clearing;
  logic [6:0]        clear_row;
  logic              batch_open;
  logic              drain_start;
  logic              table_busy;
  logic              energy_valid;
  logic [3:0]        energy_type;
  logic [31:0]       energy_value;
  logic              tbl_valid;
  logic [10:0]       tbl_addr;
  logic [63:0]       tbl_data;
  logic [PARTS-1:0]  tbl_done;

  btu_host u_host (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .xreq         (xreq),
    .xack         (xack),
    .xreq_we      (xreq_we),
    .xreq_addr    (xreq_addr),
    .xreq_wdata   (xreq_wdata),
    .xreq_entry   (xreq_entry),
    .xack_rdata   (xack_rdata),
    .unit_idle    (unit_idle),
    .drain_busy   (drain_busy),
    .clearing     (clearing),
    .batch_open   (batch_open),
    .drain_start  (drain_start),
    .table_busy   (table_busy),
    .energy_valid (energy_valid),
    .energy_type  (energy_type),
    .energy_value (energy_value),
    .tbl_valid    (tbl_valid),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .tbl_done     (tbl_done)
  );

  // TERM STREAMER
  logic                   term_enable;
  logic                   pos_enable;
  logic                   term_accept;
  logic                   stream_idle;
  logic [PARTS-1:0]       plink_valid;
  logic [PARTS-1:0]       plink_kind;
  logic [PARTS-1:0][3:0]  plink_type;
  logic [PARTS-1:0][255:0] plink_pos;
  logic [PARTS-1:0]       plink_credit;
  logic                   disp_valid;
  logic [1:0]             disp_part;
  logic                   disp_kind;
  logic [3:0]             disp_type;
  logic [39:0]            disp_beads;
  logic [PARTS-1:0]       part_retire;

  // RECORDS PER PARTITION
  // A term holds its record from its reservation to its retirement. At full rate the partition's input buffer is
  // full, so the records cover the buffer and the longest round trip of either kind counted in that kind's
  // interval. A round trip past the buffer is the result depth plus six cycles of links, buffers and retirement.
  localparam int INPUT_SLOTS = 4;
  localparam int LINK_CYCLES = 6;
  localparam int ANGLE_TRIP = (A_END + LINK_CYCLES + A_II - 1) / A_II;
  localparam int DIHEDRAL_TRIP = (D_END + LINK_CYCLES + D_II - 1) / D_II;
  localparam int RECORD_SLOTS = INPUT_SLOTS + (ANGLE_TRIP > DIHEDRAL_TRIP ? ANGLE_TRIP : DIHEDRAL_TRIP);

  btu_stream #(
    .INPUT_SLOTS  (INPUT_SLOTS),
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_stream (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .term_valid   (term_valid),
    .term_ready   (term_ready),
    .term_data    (term_data),
    .pos_valid    (pos_valid),
    .pos_ready    (pos_ready),
    .pos_bead     (pos_bead),
    .pos_data     (pos_data),
    .term_enable  (term_enable),
    .pos_enable   (pos_enable),
    .term_accept  (term_accept),
    .stream_idle  (stream_idle),
    .plink_valid  (plink_valid),
    .plink_kind   (plink_kind),
    .plink_type   (plink_type),
    .plink_pos    (plink_pos),
    .plink_credit (plink_credit),
    .disp_valid   (disp_valid),
    .disp_part    (disp_part),
    .disp_kind    (disp_kind),
    .disp_type    (disp_type),
    .disp_beads   (disp_beads),
    .part_retire  (part_retire)
  );

  // PARTITIONS, LINK REGISTERS, RESULT BUFFERS AND RECORDS
  logic [PARTS-1:0]             part_rst_n;
  logic [PARTS-1:0]             part_tbl_valid;
  logic [PARTS-1:0][10:0]       part_tbl_addr;
  logic [PARTS-1:0][63:0]       part_tbl_data;
  logic [PARTS-1:0]             part_tbl_done;
  logic [PARTS-1:0]             part_plink_credit;
  logic [PARTS-1:0]             part_flink_valid;
  logic [PARTS-1:0][255:0]      part_flink_frc;
  logic [PARTS-1:0][31:0]       part_flink_energy;
  logic [PARTS-1:0]             part_flink_credit;
  logic [PARTS-1:0]             result_taken;
  logic [PARTS-1:0][3:0][251:0] entry_frc;
  logic [PARTS-1:0][3:0][31:0]  entry_energy;
  logic [PARTS-1:0][3:0]        entry_head;
  logic [PARTS-1:0]             head_valid;
  logic [PARTS-1:0]             head_kind;
  logic [PARTS-1:0][3:0]        head_type;
  logic [PARTS-1:0][39:0]       head_beads;
  logic [PARTS-1:0]             results_empty;
  logic [PARTS-1:0]             records_empty;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    btu_link u_link (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .part_rst_n        (part_rst_n[p]),
      .tbl_valid         (tbl_valid),
      .tbl_addr          (tbl_addr),
      .tbl_data          (tbl_data),
      .tbl_done          (tbl_done[p]),
      .plink_credit      (plink_credit[p]),
      .result_taken      (result_taken[p]),
      .credit_enable     (!clearing),
      .part_tbl_valid    (part_tbl_valid[p]),
      .part_tbl_addr     (part_tbl_addr[p]),
      .part_tbl_data     (part_tbl_data[p]),
      .part_tbl_done     (part_tbl_done[p]),
      .part_plink_credit (part_plink_credit[p]),
      .part_flink_credit (part_flink_credit[p])
    );

    btu_results u_results (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .flink_valid  (part_flink_valid[p]),
      .flink_frc    (part_flink_frc[p]),
      .flink_energy (part_flink_energy[p]),
      .entry_frc    (entry_frc[p]),
      .entry_energy (entry_energy[p]),
      .entry_head   (entry_head[p]),
      .head_valid   (head_valid[p]),
      .take         (result_taken[p]),
      .empty        (results_empty[p])
    );

    btu_records #(.DEPTH(RECORD_SLOTS)) u_records (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .push       (disp_valid && disp_part == 2'(p)),
      .push_kind  (disp_kind),
      .push_type  (disp_type),
      .push_beads (disp_beads),
      .head_kind  (head_kind[p]),
      .head_type  (head_type[p]),
      .head_beads (head_beads[p]),
      .pop        (result_taken[p]),
      .empty      (records_empty[p])
    );
  end

  btu_part u_part0 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[0]),
    .plink_valid  (plink_valid[0]),
    .plink_kind   (plink_kind[0]),
    .plink_type   (plink_type[0]),
    .plink_pos    (plink_pos[0]),
    .plink_credit (part_plink_credit[0]),
    .flink_valid  (part_flink_valid[0]),
    .flink_frc    (part_flink_frc[0]),
    .flink_energy (part_flink_energy[0]),
    .flink_credit (part_flink_credit[0]),
    .tbl_valid    (part_tbl_valid[0]),
    .tbl_addr     (part_tbl_addr[0]),
    .tbl_data     (part_tbl_data[0]),
    .tbl_done     (part_tbl_done[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  btu_part u_part1 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[1]),
    .plink_valid  (plink_valid[1]),
    .plink_kind   (plink_kind[1]),
    .plink_type   (plink_type[1]),
    .plink_pos    (plink_pos[1]),
    .plink_credit (part_plink_credit[1]),
    .flink_valid  (part_flink_valid[1]),
    .flink_frc    (part_flink_frc[1]),
    .flink_energy (part_flink_energy[1]),
    .flink_credit (part_flink_credit[1]),
    .tbl_valid    (part_tbl_valid[1]),
    .tbl_addr     (part_tbl_addr[1]),
    .tbl_data     (part_tbl_data[1]),
    .tbl_done     (part_tbl_done[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  btu_part u_part2 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[2]),
    .plink_valid  (plink_valid[2]),
    .plink_kind   (plink_kind[2]),
    .plink_type   (plink_type[2]),
    .plink_pos    (plink_pos[2]),
    .plink_credit (part_plink_credit[2]),
    .flink_valid  (part_flink_valid[2]),
    .flink_frc    (part_flink_frc[2]),
    .flink_energy (part_flink_energy[2]),
    .flink_credit (part_flink_credit[2]),
    .tbl_valid    (part_tbl_valid[2]),
    .tbl_addr     (part_tbl_addr[2]),
    .tbl_data     (part_tbl_data[2]),
    .tbl_done     (part_tbl_done[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  btu_part u_part3 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[3]),
    .plink_valid  (plink_valid[3]),
    .plink_kind   (plink_kind[3]),
    .plink_type   (plink_type[3]),
    .plink_pos    (plink_pos[3]),
    .plink_credit (part_plink_credit[3]),
    .flink_valid  (part_flink_valid[3]),
    .flink_frc    (part_flink_frc[3]),
    .flink_energy (part_flink_energy[3]),
    .flink_credit (part_flink_credit[3]),
    .tbl_valid    (part_tbl_valid[3]),
    .tbl_addr     (part_tbl_addr[3]),
    .tbl_data     (part_tbl_data[3]),
    .tbl_done     (part_tbl_done[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Top chains are stitched by the flow.
  assign scan_out[SCAN_W-1:PARTS*PART_CHAINS] = '0;

  // SCATTER
  logic [3:0]       update_valid;
  logic [3:0][7:0]  update_tag;
  logic [3:0][62:0] update_force;
  logic             scatter_busy;

  btu_scatter u_scatter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .entry_frc    (entry_frc),
    .entry_energy (entry_energy),
    .entry_head   (entry_head),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_type    (head_type),
    .head_beads   (head_beads),
    .take         (result_taken),
    .part_retire  (part_retire),
    .energy_valid (energy_valid),
    .energy_type  (energy_type),
    .energy_value (energy_value),
    .update_valid (update_valid),
    .update_tag   (update_tag),
    .update_force (update_force),
    .busy         (scatter_busy)
  );

  // ACCUMULATOR BANKS
  logic [3:0]       read_valid;
  logic [7:0]       read_tag;
  logic [3:0]       drain_data_valid;
  logic [3:0][62:0] drain_data;
  logic [3:0]       bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    btu_accum_bank u_bank (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .update_valid    (update_valid[b]),
      .update_tag      (update_tag[b]),
      .update_force    (update_force[b]),
      .drain_valid     (read_valid[b]),
      .drain_tag       (read_tag),
      .drain_out_valid (drain_data_valid[b]),
      .drain_out_data  (drain_data[b]),
      .clear_valid     (clearing),
      .clear_row       (clear_row),
      .busy            (bank_busy[b])
    );
  end

  // DRAIN
  btu_drain u_drain (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .unit_quiet  (unit_quiet),
    .drain_busy  (drain_busy),
    .drain_done  (drain_done),
    .read_valid  (read_valid),
    .read_tag    (read_tag),
    .data_valid  (drain_data_valid),
    .data        (drain_data),
    .frc_valid   (frc_valid),
    .frc_ready   (frc_ready),
    .frc_bead    (frc_bead),
    .frc_data    (frc_data),
    .frc_last    (frc_last)
  );

  // UNIT CONTROL
  btu_ctrl u_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .term_accept   (term_accept),
    .stream_idle   (stream_idle),
    .results_empty (&results_empty && &records_empty),
    .scatter_busy  (scatter_busy),
    .banks_busy    (|bank_busy),
    .drain_start   (drain_start),
    .drain_busy    (drain_busy),
    .drain_done    (drain_done),
    .table_busy    (table_busy),
    .clearing      (clearing),
    .clear_row     (clear_row),
    .batch_open    (batch_open),
    .unit_quiet    (unit_quiet),
    .unit_idle     (unit_idle),
    .core_up       (core_up),
    .front_go      (front_go_core),
    .term_enable   (term_enable),
    .pos_enable    (pos_enable)
  );

endmodule
