// Self-checking testbench of one term partition, driven as the top drives it.
module btu_part_tb;
  import btu_pkg::*;

  // VECTOR RECORDS
  // {op[3:0], kind[3:0], type[3:0], index[11:0], positions[255:0], energy[31:0], forces[255:0]},
  // with the record count on the first line. A table write carries its entry index in
  // index and the 128-bit entry in the low bits. A reset carries its length in index
  // and the cycles to wait before it in energy.
  localparam int RECORD_W = 568;
  localparam int RECORDS = 1024;
  localparam logic [3:0] OP_TABLE = 4'd1;
  localparam logic [3:0] OP_TERM = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_HALF = 4'd4;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int WAIT_CYCLES = 3000;
  localparam int ANGLE_LIMIT = (36 + LANES - 1) / LANES;
  localparam int DIHEDRAL_LIMIT = (48 + LANES - 1) / LANES;

  logic [RECORD_W-1:0] records [RECORDS];
  string test = "";
  int record_count = 0;

  // CLOCK
  real period_ns = 1.0;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // PARTITION PORTS
  logic rst_core_n = 1'b0;
  logic plink_valid = 1'b0;
  logic plink_kind = 1'b0;
  logic [3:0] plink_type = '0;
  logic [255:0] plink_pos = '0;
  logic plink_credit;
  logic flink_valid;
  logic [255:0] flink_frc;
  logic [31:0] flink_energy;
  logic flink_credit = 1'b0;
  logic tbl_valid = 1'b0;
  logic [10:0] tbl_addr = '0;
  logic [63:0] tbl_data = '0;
  logic tbl_done;
  logic scan_en = 1'b0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;

  btu_part dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .plink_valid  (plink_valid),
    .plink_kind   (plink_kind),
    .plink_type   (plink_type),
    .plink_pos    (plink_pos),
    .plink_credit (plink_credit),
    .flink_valid  (flink_valid),
    .flink_frc    (flink_frc),
    .flink_energy (flink_energy),
    .flink_credit (flink_credit),
    .tbl_valid    (tbl_valid),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .tbl_done     (tbl_done),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // TOP-SIDE STATE
  int cycle = 0;
  int errors = 0;
  int reset_edges = 0;
  int plink_credits = 0;                // held by the top
  int flink_credits = 0;                // given to the partition and not yet used
  int flink_announce = 0;               // free result slots not yet announced
  int result_buffer = 0;                // results held in the top's four-entry buffer
  bit flink_hold = 1'b0;
  int hold_left = 0;
  int burst_left = 0;
  int full_bursts = 0;                  // bursts that used all four plink credits
  int flink_dry_cycles = 0;             // held cycles in which the partition had no flink credit
  int expected [$];                     // records of the terms in flight, oldest first
  bit kind_known = 1'b0;
  logic last_kind = 1'b0;
  bit table_pending = 1'b0;
  bit upper_sent = 1'b0;
  int terms_sent = 0;
  int results_taken = 0;
  int entries_written = 0;
  int resets_applied = 0;
  int first_result [2] = '{0, 0};
  int last_result [2] = '{0, 0};
  int kind_results [2] = '{0, 0};

  function automatic logic [3:0] op_of(int number);
    return records[number][567:564];
  endfunction

  function automatic logic kind_of(int number);
    return records[number][560];
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test, message, cycle);
    errors++;
    if (errors >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $finish;
    end
  endtask

  // RESULT CHECK
  task automatic check_result();
    int number;

    if (flink_credits == 0)
      fail("flink_valid with no flink credit given");
    else
      flink_credits--;
    result_buffer++;
    results_taken++;

    if (expected.size() == 0) begin
      fail("result with no term in flight");
      return;
    end
    number = expected.pop_front();

    if (flink_energy !== records[number][287:256])
      fail($sformatf("record %0d energy %08h, model %08h", number, flink_energy, records[number][287:256]));
    for (int bead = 0; bead < 4; bead++)
      if (flink_frc[64*bead +: 64] !== records[number][64*bead +: 64])
        fail($sformatf("record %0d force on bead %0d is %016h, model %016h", number, bead,
                       flink_frc[64*bead +: 64], records[number][64*bead +: 64]));

    if (kind_results[kind_of(number)] == 0)
      first_result[kind_of(number)] = cycle;
    last_result[kind_of(number)] = cycle;
    kind_results[kind_of(number)]++;
  endtask

  // OUTPUTS AT EACH EDGE
  // Outputs are ignored for the first two edges of a reset, which allows for a
  // registered reset inside the partition.
  task automatic observe();
    if (!rst_core_n) begin
      reset_edges++;
      if (reset_edges > 2 && (plink_credit || flink_valid || tbl_done))
        fail("partition output active during reset");
      return;
    end
    reset_edges = 0;

    if (plink_credit) begin
      plink_credits++;
      if (plink_credits > 4)
        fail("more than four plink credits held");
    end

    if (tbl_done) begin
      if (!table_pending || !upper_sent)
        fail("tbl_done with no complete table write");
      table_pending = 1'b0;
    end

    if (flink_valid)
      check_result();
  endtask

  // RESULT BUFFER AND FLINK CREDITS
  task automatic return_credits();
    if (test == "credits" || test == "reset") begin
      if (hold_left == 0) begin
        flink_hold = !flink_hold;
        hold_left = flink_hold ? $urandom_range(150, 30) : $urandom_range(30, 3);
      end
      hold_left--;
      if (flink_hold && flink_credits == 0)
        flink_dry_cycles++;
    end

    if (result_buffer > 0 && !flink_hold) begin
      result_buffer--;
      flink_announce++;
    end
    if (flink_announce > 0 && rst_core_n) begin
      flink_credit = 1'b1;
      flink_announce--;
      flink_credits++;
    end
  endtask

  // Outputs are read and inputs changed just after each edge, as a register would do.
  task automatic tick();
    @(posedge clk_core);
    #(period_ns / 10.0);
    cycle++;
    observe();

    plink_valid = 1'b0;
    plink_type = 4'($urandom);
    plink_pos = {8{$urandom}};
    tbl_valid = 1'b0;
    tbl_addr = 11'($urandom);
    tbl_data = {$urandom, $urandom};
    flink_credit = 1'b0;
    return_credits();
  endtask

  task automatic wait_empty();
    int waited = 0;
    while (expected.size() != 0) begin
      tick();
      if (++waited == WAIT_CYCLES) begin
        fail($sformatf("%0d results still missing", expected.size()));
        expected.delete();
      end
    end
  endtask

  task automatic wait_credits(int needed);
    int waited = 0;
    while (plink_credits < needed) begin
      tick();
      if (++waited == WAIT_CYCLES) begin
        fail($sformatf("waited for %0d plink credits, holding %0d", needed, plink_credits));
        $finish;
      end
    end
  endtask

  // TERMS
  task automatic send_term(int number);
    if (kind_known && kind_of(number) != last_kind)
      wait_empty();

    if (test == "credits") begin
      if (burst_left == 0) begin
        burst_left = $urandom_range(4, 1);
        wait_credits(burst_left);
        if (burst_left == 4)
          full_bursts++;
      end
      burst_left--;
    end else begin
      if ($urandom_range(7, 0) == 0 && test != "workload")
        repeat ($urandom_range(3, 1)) tick();
      wait_credits(1);
    end

    plink_valid = 1'b1;
    plink_kind = kind_of(number);
    plink_type = records[number][559:556];
    plink_pos = records[number][543:288];
    plink_credits--;
    expected.push_back(number);
    kind_known = 1'b1;
    last_kind = kind_of(number);
    terms_sent++;
    tick();
  endtask

  // TABLE WRITES
  task automatic write_entry(int number, bit lower_only);
    logic [9:0] index;
    int waited = 0;

    wait_empty();
    index = records[number][553:544];
    table_pending = 1'b1;
    upper_sent = 1'b0;
    tbl_valid = 1'b1;
    tbl_addr = {index, 1'b0};
    tbl_data = records[number][63:0];
    tick();
    if (lower_only)
      return;

    repeat ($urandom_range(test == "table" ? 5 : 1, 0)) tick();
    tbl_valid = 1'b1;
    tbl_addr = {index, 1'b1};
    tbl_data = records[number][127:64];
    upper_sent = 1'b1;
    tick();

    while (table_pending) begin
      tick();
      if (++waited == 64) begin
        fail($sformatf("no tbl_done for entry %03h", index));
        table_pending = 1'b0;
      end
    end
    entries_written++;
  endtask

  // RESET
  task automatic apply_reset(int edges, int delay);
    repeat (delay) tick();
    if (expected.size() == 0 && !table_pending)
      fail("reset meant for mid-traffic found the partition idle");
    $display("reset with %0d terms in flight after %0d results", expected.size(), results_taken);

    rst_core_n = 1'b0;
    expected.delete();
    plink_credits = 0;
    flink_credits = 0;
    flink_announce = 0;
    result_buffer = 0;
    kind_known = 1'b0;
    table_pending = 1'b0;
    burst_left = 0;
    kind_results = '{0, 0};
    repeat (edges) tick();

    rst_core_n = 1'b1;
    flink_announce = 4;
    resets_applied++;
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test, WATCHDOG_CYCLES);
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    real angle_interval;
    real dihedral_interval;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    $readmemh({"tests/cases/part/", test, ".hex"}, records);
    record_count = int'(records[0]);
    if (records[0] == '0 || records[0] >= RECORDS) begin
      $display("BENCH FAIL %s: no vectors read from tests/cases/part/%s.hex", test, test);
      $finish;
    end

    // reset as the top applies it
    repeat (16) tick();
    rst_core_n = 1'b1;
    flink_announce = 4;

    for (int number = 1; number <= record_count; number++) begin
      case (op_of(number))
        OP_TABLE: write_entry(number, 1'b0);
        OP_HALF: write_entry(number, 1'b1);
        OP_TERM: send_term(number);
        OP_RESET: apply_reset(int'(records[number][555:544]), int'(records[number][287:256]));
        default: fail($sformatf("record %0d has no known operation", number));
      endcase
    end
    wait_empty();

    // no late or repeated result, and every input slot free again
    flink_hold = 1'b0;
    repeat (64) tick();
    if (plink_credits != 4)
      fail($sformatf("%0d plink credits held at the end, expected 4", plink_credits));

    if (test == "credits") begin
      $display("flink credits exhausted for %0d cycles, %0d bursts of four terms", flink_dry_cycles, full_bursts);
      if (flink_dry_cycles < 100 || full_bursts == 0)
        fail("the credits were not exhausted on both links");
    end

    if (test == "workload") begin
      if (kind_results[0] < 2 || kind_results[1] < 2)
        fail("too few results to measure the interval");
      angle_interval = real'(last_result[0] - first_result[0]) / real'(kind_results[0] - 1);
      dihedral_interval = real'(last_result[1] - first_result[1]) / real'(kind_results[1] - 1);
      $display("FIGURE part_angle_interval %0.2f", angle_interval);
      $display("FIGURE part_dihedral_interval %0.2f", dihedral_interval);
      if (angle_interval > ANGLE_LIMIT)
        fail($sformatf("angle interval %0.2f above %0d", angle_interval, ANGLE_LIMIT));
      if (dihedral_interval > DIHEDRAL_LIMIT)
        fail($sformatf("dihedral interval %0.2f above %0d", dihedral_interval, DIHEDRAL_LIMIT));
    end

    $display("%s: %0d terms, %0d results, %0d table entries, %0d resets, %0d cycles", test,
             terms_sent, results_taken, entries_written, resets_applied, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
