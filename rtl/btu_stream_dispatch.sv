// Credits, outstanding terms and the running kind of each partition, with kind-aware round robin.
module btu_stream_dispatch
  import btu_pkg::*;
#(
  parameter int INPUT_SLOTS = 4,               // partition input buffer
  parameter int RECORD_SLOTS = 16              // bead-index FIFO per partition on the result side
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  issue_valid,
  input  logic [1:0]            issue_part,
  input  logic [1:0]            waiting_kind,
  input  logic                  head_valid,
  input  logic                  head_kind,
  output logic [1:0]            kind_open,
  output logic [1:0][1:0]       kind_part,

  input  logic [PARTS-1:0]      plink_credit,
  input  logic [PARTS-1:0]      part_retire,
  output logic                  idle
);

  localparam int COUNT_W = $clog2(RECORD_SLOTS + 1);

  logic [PARTS-1:0]        part_kind;
  logic [PARTS-1:0][2:0]   credit;
  logic [PARTS-1:0][COUNT_W-1:0] outstanding;         // reserved and not yet retired
  logic [PARTS-1:0]        closing;             // takes no terms until empty, then changes kind
  logic [1:0]              last_part;

  // OPEN PARTITIONS
  logic [PARTS-1:0]        open;
  logic [1:0][PARTS-1:0]   candidate;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      open[p] = credit[p] != 3'd0 && outstanding[p] != COUNT_W'(RECORD_SLOTS) && !closing[p];
      candidate[0][p] = open[p] && part_kind[p] == KIND_ANGLE;
      candidate[1][p] = open[p] && part_kind[p] == KIND_DIHEDRAL;
    end
  end

  // ROUND ROBIN
  // The search runs from the farthest partition back, so the nearest one after the last choice wins.
  function automatic logic [1:0] next_part(input logic [PARTS-1:0] ready, input logic [1:0] last);
    logic [1:0] part;
    logic [1:0] index;
    part = last;
    for (int step = PARTS; step >= 1; step--) begin
      index = 2'(last + 2'(step));
      if (ready[index]) begin
        part = index;
      end
    end
    return part;
  endfunction

  assign kind_open[0] = |candidate[0];
  assign kind_open[1] = |candidate[1];
  assign kind_part[0] = next_part(candidate[0], last_part);
  assign kind_part[1] = next_part(candidate[1], last_part);

  // KIND CHANGES
  // A partition changes kind when it is empty and only the other kind waits. When the oldest term has
  // no partition of its kind, the partition with the fewest outstanding terms is closed to new terms and
  // changes kind once empty, so no order of terms can leave the oldest one without a partition. The
  // chosen partition may still take a younger term on the cycle it is chosen, so it never changes kind then.
  logic [PARTS-1:0]        head_served;
  logic                    need;
  logic [1:0]              low_pair;
  logic [1:0]              high_pair;
  logic [1:0]              victim;
  logic [PARTS-1:0]        start;
  logic [PARTS-1:0]        keep_closing;
  logic [PARTS-1:0]        unused_kind;
  logic [PARTS-1:0]        flip;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      head_served[p] = part_kind[p] == head_kind && !closing[p];
    end
  end

  assign need = head_valid && !(|head_served);
  assign low_pair = (outstanding[1] < outstanding[0]) ? 2'd1 : 2'd0;
  assign high_pair = (outstanding[3] < outstanding[2]) ? 2'd3 : 2'd2;
  assign victim = (outstanding[high_pair] < outstanding[low_pair]) ? high_pair : low_pair;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      start[p] = need && !(|closing) && victim == 2'(p);
      keep_closing[p] = need && closing[p] && part_kind[p] != head_kind;
      unused_kind[p] = !waiting_kind[part_kind[p]] && waiting_kind[!part_kind[p]];
      flip[p] = outstanding[p] == '0 && (keep_closing[p] || unused_kind[p]);
    end
  end

  // COUNTERS
  logic [PARTS-1:0]        reserve;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      reserve[p] = issue_valid && issue_part == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_kind <= '0;
      credit <= '0;
      outstanding <= '0;
      closing <= '0;
      last_part <= 2'(PARTS - 1);
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        part_kind[p] <= part_kind[p] ^ flip[p];
        credit[p] <= credit[p] + 3'(plink_credit[p]) - 3'(reserve[p]);
        outstanding[p] <= outstanding[p] + COUNT_W'(reserve[p]) - COUNT_W'(part_retire[p]);
        closing[p] <= !flip[p] && (start[p] || keep_closing[p]);
      end
      if (issue_valid) begin
        last_part <= issue_part;
      end
    end
  end

  assign idle = outstanding == '0;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        assert (!(plink_credit[p] && credit[p] == 3'(INPUT_SLOTS)));
        assert (!(part_retire[p] && outstanding[p] == '0));
        assert (!(reserve[p] && flip[p]));
      end
    end
  end

endmodule
