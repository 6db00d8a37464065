// Term streamer: accepts terms, gathers their bead positions and sends them to the partitions.
module btu_stream
  import btu_pkg::*;
#(
  parameter int INPUT_SLOTS = 4,
  parameter int RECORD_SLOTS = 16
) (
  input  logic               clk,
  input  logic               rst_n,             // synchronous, core domain
  input  logic               scan_en,

  // term and position ports
  input  logic               term_valid,
  output logic               term_ready,
  input  logic [63:0]        term_data,
  input  logic               pos_valid,
  output logic               pos_ready,
  input  logic [9:0]         pos_bead,
  input  logic [63:0]        pos_data,

  // control
  input  logic               term_enable,       // terms may be accepted
  input  logic               pos_enable,        // positions may be accepted
  output logic               term_accept,       // a term was accepted at this edge
  output logic               stream_idle,       // no term in the skid buffer, window, gather stage or any partition

  // partition links, registered
  output logic [PARTS-1:0]   plink_valid,
  output logic [PARTS-1:0]   plink_kind,
  output logic [PARTS-1:0][3:0]   plink_type,
  output logic [PARTS-1:0][255:0] plink_pos,
  input  logic [PARTS-1:0]   plink_credit,      // registered by the caller

  // dispatch record: the bead indices of each term sent, for the result side
  output logic               disp_valid,
  output logic [1:0]         disp_part,
  output logic               disp_kind,
  output logic [3:0]         disp_type,
  output logic [39:0]        disp_beads,        // {bead3, bead2, bead1, bead0}

  // one pulse for each result that the result side has taken from partition p
  input  logic [PARTS-1:0]   part_retire
);

  // TERM PORT
  logic        head_valid;
  logic [44:0] head_data;
  logic        head_pop;
  logic        skid_empty;

  btu_stream_skid u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .term_valid  (term_valid),
    .term_ready  (term_ready),
    .term_data   (term_data[44:0]),
    .term_enable (term_enable),
    .term_accept (term_accept),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .empty       (skid_empty)
  );

  // ISSUE WINDOW
  logic            window_ready;
  logic [1:0]      kind_open;
  logic [1:0][1:0] kind_part;
  logic            issue_valid;
  logic [1:0]      issue_part;
  logic [1:0]      waiting_kind;
  logic            oldest_valid;
  logic            oldest_kind;
  logic            window_empty;
  logic            read_valid;
  logic            read_last;
  logic [1:0]      read_part;
  logic            read_kind;
  logic [3:0]      read_type;
  logic [3:0][9:0] read_bead;
  logic [3:0]      read_load;
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_row;

  assign head_pop = head_valid && window_ready;

  btu_stream_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (head_valid),
    .push_data    (head_data),
    .push_ready   (window_ready),
    .kind_open    (kind_open),
    .kind_part    (kind_part),
    .issue_valid  (issue_valid),
    .issue_part   (issue_part),
    .waiting_kind (waiting_kind),
    .head_valid   (oldest_valid),
    .head_kind    (oldest_kind),
    .empty        (window_empty),
    .read_valid   (read_valid),
    .read_last    (read_last),
    .read_part    (read_part),
    .read_kind    (read_kind),
    .read_type    (read_type),
    .read_bead    (read_bead),
    .read_load    (read_load),
    .bank_read    (bank_read),
    .bank_row     (bank_row)
  );

  // DISPATCH
  logic parts_idle;

  btu_stream_dispatch #(
    .INPUT_SLOTS  (INPUT_SLOTS),
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_part   (issue_part),
    .waiting_kind (waiting_kind),
    .head_valid   (oldest_valid),
    .head_kind    (oldest_kind),
    .kind_open    (kind_open),
    .kind_part    (kind_part),
    .plink_credit (plink_credit),
    .part_retire  (part_retire),
    .idle         (parts_idle)
  );

  // POSITION CACHE
  logic [3:0][63:0] bank_data;

  btu_stream_poscache u_poscache (
    .clk         (clk),
    .rst_n       (rst_n),
    .pos_valid   (pos_valid),
    .pos_ready   (pos_ready),
    .pos_bead    (pos_bead),
    .pos_data    (pos_data),
    .pos_enable  (pos_enable),
    .term_accept (term_accept),
    .bank_read   (bank_read),
    .bank_row    (bank_row),
    .bank_data   (bank_data)
  );

  // GATHER AND LINKS
  btu_stream_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_last   (read_last),
    .read_part   (read_part),
    .read_kind   (read_kind),
    .read_type   (read_type),
    .read_bead   (read_bead),
    .read_load   (read_load),
    .bank_data   (bank_data),
    .plink_valid (plink_valid),
    .plink_kind  (plink_kind),
    .plink_type  (plink_type),
    .plink_pos   (plink_pos),
    .disp_valid  (disp_valid),
    .disp_part   (disp_part),
    .disp_kind   (disp_kind),
    .disp_type   (disp_type),
    .disp_beads  (disp_beads)
  );

  // IDLE
  // A term is counted as outstanding from its reservation, so the gather stages need no term of their own.
  assign stream_idle = !term_accept && skid_empty && window_empty && parts_idle;

endmodule
