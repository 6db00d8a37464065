// Self-checking testbench of the bonded-term unit, driven and judged at its ports.
`timescale 1ns/1ps

module btu_tb;
  import btu_pkg::*;

  localparam int RECORDS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int CLEAR_CYCLES = 128;
  localparam int READY_EDGE = 131;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam logic [15:0] REG_ENERGY_LO = REG_ENERGY_BASE;
  localparam logic [15:0] REG_ENERGY_HI = REG_ENERGY_BASE + 16'd1;

  localparam int TAG_POSITION = 1;
  localparam int TAG_TABLE = 2;
  localparam int TAG_TERM = 3;
  localparam int TAG_ALTERNATE = 4;
  localparam int TAG_PARAMETER = 5;
  localparam int TAG_END = 15;

  localparam int FRC_ALWAYS = 0;
  localparam int FRC_RANDOM = 1;
  localparam int FRC_HOLD = 2;
  localparam int FRC_TOGGLE = 3;

  // PORTS
  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic              clk_reg = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_reg_n = 1'b0;
  logic              term_valid = 1'b0;
  logic              term_ready;
  logic [63:0]       term_data = '0;
  logic              pos_valid = 1'b0;
  logic              pos_ready;
  logic [9:0]        pos_bead = '0;
  logic [63:0]       pos_data = '0;
  logic              frc_valid;
  logic              frc_ready = 1'b0;
  logic [9:0]        frc_bead;
  logic [63:0]       frc_data;
  logic              frc_last;
  logic [RING_W-1:0] ring_in = '0;
  logic [RING_W-1:0] ring_out;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [SCAN_W-1:0] scan_out;

  btu dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_ring   (clk_ring),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .term_valid (term_valid),
    .term_ready (term_ready),
    .term_data  (term_data),
    .pos_valid  (pos_valid),
    .pos_ready  (pos_ready),
    .pos_bead   (pos_bead),
    .pos_data   (pos_data),
    .frc_valid  (frc_valid),
    .frc_ready  (frc_ready),
    .frc_bead   (frc_bead),
    .frc_data   (frc_data),
    .frc_last   (frc_last),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test = "";
  string tests [$];
  string vector_name = "";
  real   core_period = 1.0;
  real   ring_period = 0.9091;
  real   reg_period = 10.0;
  longint watchdog_ns = 2000000;
  int    errors = 0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] ring_state = 64'hC2B2_AE3D_27D4_EB4F;

  function automatic logic [63:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0t ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // VECTORS
  logic [375:0] records [0:RECORDS-1];
  int           term_record [0:RECORDS-1];
  int           term_alternate [0:RECORDS-1];
  int           term_total = 0;
  int           group_terms [16][$];
  int           position_set [16][$];
  int           table_version [16][$];
  logic [63:0]  parameter_value [16];

  function automatic logic [63:0] term_descriptor(int term);
    return records[term_record[term]][71:8];
  endfunction

  function automatic int term_group(int term);
    return int'(records[term_record[term]][7:4]);
  endfunction

  function automatic logic [287:0] term_result(int term, bit alternate);
    int record = (alternate && term_alternate[term] >= 0) ? term_alternate[term] : term_record[term];
    return records[record][359:72];
  endfunction

  task automatic load_vectors();
    string path = {"tests/cases/top/", vector_name, ".hex"};
    int last_term = -1;
    bit ended = 0;
    for (int i = 0; i < RECORDS; i++)
      records[i] = '0;
    $readmemh(path, records);
    for (int i = 0; i < RECORDS && !ended; i++) begin
      case (int'(records[i][3:0]))
        TAG_POSITION: position_set[records[i][7:4]].push_back(i);
        TAG_TABLE: table_version[records[i][7:4]].push_back(i);
        TAG_TERM: begin
          term_record[term_total] = i;
          term_alternate[term_total] = -1;
          group_terms[records[i][7:4]].push_back(term_total);
          last_term = term_total;
          term_total++;
        end
        TAG_ALTERNATE: begin
          if (last_term < 0)
            fail("alternate result with no term before it");
          else
            term_alternate[last_term] = i;
        end
        TAG_PARAMETER: parameter_value[records[i][7:4]] = records[i][71:8];
        TAG_END: ended = 1;
        default: begin
          fail($sformatf("record %0d of %s has tag %0d", i, path, records[i][3:0]));
          ended = 1;
        end
      endcase
    end
    if (!ended || term_total == 0) begin
      fail($sformatf("%s holds no terms or no end record", path));
      finish_run();
    end
  endtask

  // CLOCKS
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(0.37);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    wait (clocks_on);
    #(1.13);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    wait (clocks_on);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    finish_run();
  end

  // EXPECTED STATE
  // Terms of an either group add their first result to the A copy and their alternate to the B copy,
  // and every drained bead and energy must match one of the two.
  logic [62:0] expect_a [0:BEADS-1];
  logic [62:0] expect_b [0:BEADS-1];
  logic [47:0] energy_a [0:TYPES-1];
  logic [47:0] energy_b [0:TYPES-1];
  bit          group_either [16];
  bit          use_alternate = 0;

  function automatic logic [62:0] add_force(logic [62:0] sum, logic [63:0] force_word);
    return {sum[62:42] + force_word[62:42], sum[41:21] + force_word[41:21], sum[20:0] + force_word[20:0]};
  endfunction

  task automatic add_result(input int term, input bit alternate, input bit to_a, input bit to_b);
    logic [63:0]  descriptor = term_descriptor(term);
    logic [287:0] result = term_result(term, alternate);
    int           beads = descriptor[TD_KIND] ? 4 : 3;
    logic [47:0]  energy = {{16{result[31]}}, result[31:0]};
    int           type_index = int'(descriptor[TD_TYPE +: 4]);
    for (int k = 0; k < beads; k++) begin
      int bead = int'(descriptor[10 * k +: 10]);
      if (to_a)
        expect_a[bead] = add_force(expect_a[bead], result[32 + 64 * k +: 64]);
      if (to_b)
        expect_b[bead] = add_force(expect_b[bead], result[32 + 64 * k +: 64]);
    end
    if (to_a)
      energy_a[type_index] += energy;
    if (to_b)
      energy_b[type_index] += energy;
  endtask

  int old_results = 0;                  // terms counted with the entry before a commit
  int new_results = 0;                  // and after it, where the two results differ

  task automatic count_term(input int term, input bit alternate);
    if (term_alternate[term] >= 0 && term_result(term, 0) != term_result(term, 1)) begin
      if (alternate)
        new_results++;
      else
        old_results++;
    end
    if (group_either[term_group(term)]) begin
      add_result(term, 0, 1, 0);
      add_result(term, 1, 0, 1);
    end else begin
      add_result(term, alternate, 1, 1);
    end
  endtask

  task automatic clear_expected();
    for (int b = 0; b < BEADS; b++) begin
      expect_a[b] = '0;
      expect_b[b] = '0;
    end
    for (int t = 0; t < TYPES; t++) begin
      energy_a[t] = '0;
      energy_b[t] = '0;
    end
  endtask

  // CORE MONITOR
  longint cycle = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_reset_seen = 0;
  bit     judged = 0;
  bit     batch_open = 0;
  bit     drain_requested = 0;
  bit     drain_acknowledged = 0;
  bit     drain_running = 0;
  int     drain_next = 0;
  int     drains_done = 0;
  int     drain_mismatches = 0;
  int     drain_nonzero = 0;
  longint drain_start_cycle = 0;
  int     accepted_total = 0;
  int     accepted_of_type [0:TYPES-1];
  longint accept_log [$];
  longint last_position_cycle = -1;
  longint position_log [$];
  int     positions_accepted = 0;
  int     beats_taken = 0;
  int     beats_nonzero = 0;

  // A commit in mid-traffic is split at the start of the longest term_ready low run between its request
  // and its acknowledge; terms accepted inside that span wait here until the split is known.
  bit     commit_window = 0;
  int     window_terms [$];
  longint window_cycles [$];
  int     low_run = 0;
  longint low_run_start = 0;
  int     longest_low_run = 0;
  longint longest_low_start = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end

    if (judged && rst_core_n) begin
      // Positions only between batches
      if (batch_open && pos_ready)
        fail("pos_ready is high while a batch is open");
      if (pos_valid && pos_ready) begin
        last_position_cycle = cycle;
        positions_accepted++;
      end

      if (pos_valid && pos_ready)
        position_log.push_back(cycle);

      // Terms
      if (term_valid && term_ready) begin
        if (drain_running)
          fail("a term was accepted during a drain");
        batch_open = 1;
        accept_log.push_back(cycle);
      end

      // Commit split
      if (commit_window) begin
        if (!term_ready) begin
          if (low_run == 0)
            low_run_start = cycle;
          low_run++;
          if (low_run > longest_low_run) begin
            longest_low_run = low_run;
            longest_low_start = low_run_start;
          end
        end else begin
          low_run = 0;
        end
      end

      // Drain
      if (frc_valid && frc_ready) begin
        beats_taken++;
        if (frc_data[62:0] != 0)
          beats_nonzero++;
      end
      if (frc_valid && !drain_requested)
        fail($sformatf("frc_valid is high outside a drain (bead %0d)", frc_bead));
      if (frc_valid && !drain_running) begin
        drain_running = 1;
        drain_start_cycle = cycle;
      end
      if (drain_running && term_ready)
        fail("term_ready is high during a drain");
      if (frc_valid && frc_ready && drain_requested) begin
        if (frc_bead != drain_next[9:0])
          fail($sformatf("drained bead %0d where %0d was due", frc_bead, drain_next));
        if (frc_last != (drain_next == BEADS - 1))
          fail($sformatf("frc_last is %0b with bead %0d", frc_last, frc_bead));
        if (frc_data[63])
          fail($sformatf("frc_data bit 63 is set for bead %0d", frc_bead));
        if (frc_data[62:0] != expect_a[frc_bead] && frc_data[62:0] != expect_b[frc_bead]) begin
          drain_mismatches++;
          fail($sformatf("bead %0d force %h_%h_%h, expected %h_%h_%h", frc_bead,
                         frc_data[62:42], frc_data[41:21], frc_data[20:0],
                         expect_a[frc_bead][62:42], expect_a[frc_bead][41:21], expect_a[frc_bead][20:0]));
        end
        if (frc_data[62:0] != 0)
          drain_nonzero++;
        expect_a[frc_bead] = '0;
        expect_b[frc_bead] = '0;
        if (frc_last || drain_next == BEADS - 1) begin
          $display("drain %0d: %0d beads with a force, %0d mismatches, %0d cycles", drains_done + 1, drain_nonzero,
                   drain_mismatches, cycle - drain_start_cycle + 1);
          drain_nonzero = 0;
          drain_mismatches = 0;
          drain_next = 0;
          drain_requested = 0;
          drain_running = 0;
          drains_done++;
          batch_open = 0;
        end else begin
          drain_next++;
        end
      end
    end
  end

  // TERM DRIVER
  int  term_queue [$];
  int  term_current = 0;
  int  term_gap = 0;
  bit  term_pause = 0;

  always @(posedge clk_core) begin
    bit busy;
    busy = term_valid;
    if (term_valid && term_ready && judged && rst_core_n) begin
      busy = 0;
      accepted_total++;
      accepted_of_type[term_descriptor(term_current)[TD_TYPE +: 4]]++;
      if (commit_window) begin
        window_terms.push_back(term_current);
        window_cycles.push_back(cycle);
      end else begin
        count_term(term_current, use_alternate);
      end
    end
    if (!busy) begin
      if (term_queue.size() > 0 && !term_pause && !chance(term_gap)) begin
        logic [63:0] word;
        term_current = term_queue.pop_front();
        word = term_descriptor(term_current);
        // Reserved bits, and bead 3 of an angle, are ignored by the unit, so they carry noise.
        word[63:45] = next_random()[18:0];
        if (!word[TD_KIND])
          word[TD_BEAD3 +: 10] = next_random()[9:0];
        term_valid <= 1'b1;
        term_data <= word;
      end else begin
        term_valid <= 1'b0;
      end
    end
  end

  // POSITION DRIVER
  int  position_queue [$];
  int  position_current = 0;

  always @(posedge clk_core) begin
    bit busy;
    busy = pos_valid;
    if (pos_valid && pos_ready && judged && rst_core_n)
      busy = 0;
    if (!busy) begin
      if (position_queue.size() > 0) begin
        position_current = position_queue.pop_front();
        pos_valid <= 1'b1;
        pos_bead <= records[position_current][17:8];
        pos_data <= {next_random()[0], records[position_current][82:20]};
      end else begin
        pos_valid <= 1'b0;
      end
    end
  end

  // FORCE PORT
  int frc_policy = FRC_ALWAYS;
  int frc_percent = 100;

  always @(posedge clk_core) begin
    case (frc_policy)
      FRC_ALWAYS: frc_ready <= 1'b1;
      FRC_RANDOM: frc_ready <= chance(frc_percent);
      FRC_TOGGLE: frc_ready <= ~frc_ready;
      default: frc_ready <= 1'b0;
    endcase
  end

  // RING
  // ring_out sampled at an edge must equal ring_in sampled two edges earlier.
  logic [RING_W-1:0] ring_history [0:7];
  int                ring_edges = 0;
  int                ring_checked = 0;
  int                ring_matches [0:7];
  int                ring_errors = 0;

  function automatic logic [63:0] next_ring();
    ring_state ^= ring_state << 13;
    ring_state ^= ring_state >> 7;
    ring_state ^= ring_state << 17;
    return ring_state;
  endfunction

  always @(posedge clk_ring) begin
    logic [RING_W-1:0] word;
    for (int i = 7; i > 0; i--)
      ring_history[i] = ring_history[i - 1];
    ring_history[0] = ring_in;
    ring_edges++;
    if (ring_edges > 8) begin
      ring_checked++;
      for (int i = 0; i < 8; i++)
        if (ring_out == ring_history[i])
          ring_matches[i]++;
      if (ring_out != ring_history[2]) begin
        ring_errors++;
        if (ring_errors <= 3)
          fail("ring_out differs from ring_in two clk_ring edges earlier");
      end
    end
    for (int i = 0; i < RING_W / 64 + 1; i++)
      word[64 * i +: 64] = next_ring();
    ring_in <= word;
  end

  // REGISTER PORT
  bit     reg_busy = 0;
  bit     reg_abort = 0;
  int     reg_edges = 0;
  int     reg_low_edges = 0;
  int     reg_high_edges = 0;
  bit     reg_req_before = 0;
  bit     reg_ack_before = 0;
  realtime core_fall_time = 0;
  int     reg_limit = 4000;
  realtime reg_raise_time = 0;
  realtime reg_seen_time = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
    end else begin
      reg_low_edges <= 0;
      reg_high_edges <= reg_high_edges + 1;
    end
    if (rst_reg_n && reg_low_edges == 0 && judged && reg_ack && !reg_ack_before && !reg_req_before)
      fail("reg_ack rose with no request");
    reg_req_before <= reg_req;
    reg_ack_before <= reg_ack;
  end

  // Acknowledge timing against the last fall of rst_core_n
  int      edges_since_core_fall = 0;
  realtime ack_rise_time = 0;
  int      ack_rise_edge = 0;
  bit      ack_rise_in_reset = 0;

  always @(posedge clk_reg)
    edges_since_core_fall++;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edge = edges_since_core_fall;
    ack_rise_in_reset = !rst_core_n;
  end

  // PORTS IN RESET
  // No port takes or offers a transfer while the logic behind it is in reset. The core ports are shut from the
  // fourth clk_core edge of a core reset until the accumulator clear ends, and reg_ack from the fourth clk_reg
  // edge of a register reset until that reset ends. A core-domain access whose request rose while the core
  // domain was already held in reset is not acknowledged before the core reset ends.
  logic core_closed;
  logic reg_closed;
  bit   reg_core_blocked = 0;

  assign core_closed = (!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_reset_seen && core_high_edges < CLEAR_CYCLES);
  assign reg_closed = !rst_reg_n && reg_low_edges >= 4;

  term_port_closed: assert property (@(posedge clk_core) core_closed |-> !term_ready)
    else fail("term_ready is high during a core reset or the accumulator clear");

  position_port_closed: assert property (@(posedge clk_core) core_closed |-> !pos_ready)
    else fail("pos_ready is high during a core reset or the accumulator clear");

  force_port_closed: assert property (@(posedge clk_core) core_closed |-> !frc_valid)
    else fail("frc_valid is high during a core reset or the accumulator clear");

  reg_port_closed: assert property (@(posedge clk_reg) reg_closed |-> !reg_ack)
    else fail("reg_ack is high during a register reset");

  core_access_held: assert property (@(posedge clk_reg) reg_core_blocked && !rst_core_n |-> !reg_ack)
    else fail($sformatf("access to 0x%04h was acknowledged while the core is in reset", reg_addr));

  // RELEASE WATCH
  // Edges count from the release of rst_core_n, the first clk_core edge after it being edge 1. Each port is
  // sampled before the edge acts, so a signal first seen high on edge n rose on edge n - 1.
  bit      release_watch = 0;
  realtime release_time = 0;
  realtime release_bound_time = 0;
  int      release_edges = 0;
  int      edges_in_bound = 0;
  int      term_ready_seen = -1;
  int      pos_ready_seen = -1;
  int      term_taken_seen = -1;
  int      frc_valid_seen = -1;
  int      front_release_seen = -1;

  task automatic watch_release(input realtime bound_span);
    release_time = $realtime;
    release_bound_time = $realtime + bound_span;
    release_edges = 0;
    edges_in_bound = 0;
    term_ready_seen = -1;
    pos_ready_seen = -1;
    term_taken_seen = -1;
    frc_valid_seen = -1;
    front_release_seen = -1;
    release_watch = 1;
  endtask

  always @(posedge clk_core)
    if (release_watch && rst_core_n) begin
      release_edges++;
      if ($realtime <= release_bound_time)
        edges_in_bound = release_edges;
      if (term_ready && term_ready_seen < 0)
        term_ready_seen = release_edges;
      if (pos_ready && pos_ready_seen < 0)
        pos_ready_seen = release_edges;
      if (term_valid && term_ready && term_taken_seen < 0)
        term_taken_seen = release_edges;
      if (frc_valid && frc_valid_seen < 0)
        frc_valid_seen = release_edges;
    end

  // Checks on internal signals are built only with BTU_TB_LATE_RESOLUTION, since the sign-off bench also runs on netlists.
`ifdef BTU_TB_LATE_RESOLUTION
  // The front end's release is internal, and is watched for the readies that must follow it. A release still high
  // from before the reset has no rising edge here, so the one counted is the release given after the reset.
  always @(posedge dut.front_go)
    if (release_watch && rst_core_n && front_release_seen < 0)
      front_release_seen = release_edges;
`endif

  function automatic bit core_domain(logic [15:0] address);
    return address == REG_STATUS || address == REG_CONTROL || address == REG_TBL_COMMIT ||
           (address >= REG_ENERGY_BASE && address < REG_ENERGY_BASE + 16'd32);
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    bit core_held;
    bit quiet;
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1;

    // The host drives on the falling edge, so the unit samples settled inputs.
    @(negedge clk_reg);
    reg_abort = 0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_raise_time = $realtime;
    core_held = !rst_core_n && ($realtime - core_fall_time) > 4.0 * core_period;
    reg_core_blocked = core_domain(address) && core_held;
    quiet = rst_reg_n && reg_high_edges >= 4;
    acknowledged = 0;
    read_data = '0;
    reg_edges = 0;
    while (!acknowledged && !reg_abort && reg_edges <= reg_limit) begin
      @(posedge clk_reg);
      reg_edges++;
      if (reg_ack && rst_reg_n && !reg_abort) begin
        acknowledged = 1;
        read_data = reg_rdata;
        reg_seen_time = $realtime;
      end
    end
    if (reg_edges > reg_limit)
      fail($sformatf("no acknowledge for %s of 0x%04h within %0d clk_reg cycles", write ? "a write" : "a read", address, reg_limit));

    // The request is sampled on the first rising edge, and the acknowledge registered two edges later.
    if (acknowledged && !core_domain(address) && quiet && reg_edges != 4)
      fail($sformatf("access to 0x%04h was acknowledged on edge %0d after the request, not edge 4", address, reg_edges));
    @(negedge clk_reg);
    reg_req = 1'b0;
    if (acknowledged) begin
      int waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack && !reg_abort && waited <= 64);
      if (waited > 64)
        fail("reg_ack stayed high after the request fell");
    end
    reg_core_blocked = 0;
    reg_busy = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    reg_access(1, address, data, ignored, acknowledged);
    if (!acknowledged && !reg_abort)
      fail($sformatf("write of 0x%04h not acknowledged", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_access(0, address, 32'd0, data, acknowledged);
    if (!acknowledged && !reg_abort)
      fail($sformatf("read of 0x%04h not acknowledged", address));
  endtask

  // RESETS
  // Minimum reset lengths
  // Each minimum covers the other clock too (interface note, Resets), so it is counted in both.
  function automatic int core_reset_min();
    int cycles = $rtoi($ceil(3.0 * reg_period / core_period));
    return cycles > CORE_RESET_CYCLES ? cycles : CORE_RESET_CYCLES;
  endfunction

  function automatic int reg_reset_min();
    int cycles = $rtoi($ceil(5.0 * core_period / reg_period));
    return cycles > REG_RESET_CYCLES ? cycles : REG_RESET_CYCLES;
  endfunction

  task automatic core_reset(input real offset_ns, input int cycles);
    #(offset_ns);
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    edges_since_core_fall = 0;
    #(cycles * core_period);
    rst_core_n = 1'b1;
    core_released();
  endtask

  // Everything accepted before the reset ends is lost, and a drain already under way is abandoned.
  task automatic core_released();
    core_reset_seen = 1;
    clear_expected();
    batch_open = 0;
    drain_running = 0;
    drain_next = 0;
    if (drain_acknowledged)
      drain_requested = 0;
    window_terms.delete();
    window_cycles.delete();
  endtask

  task automatic reg_reset(input real offset_ns, input int cycles);
    #(offset_ns);
    rst_reg_n = 1'b0;
    reg_abort = 1;
    #(cycles * reg_period);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_resets(input real core_offset, input real reg_offset);
    fork
      core_reset(core_offset, core_reset_min());
      reg_reset(reg_offset, reg_reset_min());
    join
  endtask

  // HOST SEQUENCES
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!(term_ready && rst_core_n) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("term_ready did not rise within %0d cycles", limit));
  endtask

  task automatic send_group(input int group, input int times = 1);
    repeat (times)
      foreach (group_terms[group][i])
        term_queue.push_back(group_terms[group][i]);
  endtask

  task automatic wait_sent(input int limit);
    int waited = 0;
    while ((term_queue.size() > 0 || term_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d terms still unsent after %0d cycles", term_queue.size() + term_valid, limit));
      term_queue.delete();
    end
  endtask

  task automatic load_positions(input int set_index, input int limit);
    foreach (position_set[set_index][i])
      position_queue.push_back(position_set[set_index][i]);
    wait_positions(limit);
  endtask

  task automatic wait_positions(input int limit);
    int waited = 0;
    while ((position_queue.size() > 0 || pos_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("positions not taken within %0d cycles", limit));
  endtask

  task automatic stage_entry(input logic [127:0] entry);
    for (int k = 0; k < 4; k++)
      reg_write(REG_TBL_DATA0 + 16'(k), entry[32 * k +: 32]);
  endtask

  task automatic commit_entry(input int index, input logic [127:0] entry);
    stage_entry(entry);
    reg_write(REG_TBL_COMMIT, 32'(index));
  endtask

  function automatic int entry_record(int version, int index);
    foreach (table_version[version][i])
      if (int'(records[table_version[version][i]][19:8]) == index)
        return table_version[version][i];
    return -1;
  endfunction

  function automatic logic [127:0] entry_data(int version, int index);
    int record = entry_record(version, index);
    return record < 0 ? 128'd0 : records[record][147:20];
  endfunction

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (!status[0] && tries < limit);
    if (!status[0])
      fail($sformatf("the unit is not idle after %0d STATUS reads (0x%08h)", tries, status));
    if (status[31:4] != 0)
      fail($sformatf("STATUS has reserved bits set: 0x%08h", status));
  endtask

  task automatic request_drain();
    drain_requested = 1;
    drain_acknowledged = 0;
    reg_write(REG_CONTROL, 32'h1);
    drain_acknowledged = 1;
  endtask

  task automatic finish_drain(input int limit);
    int waited = 0;
    int drains_before = drains_done;
    while (drains_done == drains_before && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (drains_done == drains_before) begin
      fail($sformatf("drain not complete after %0d cycles (next bead %0d)", limit, drain_next));
      drain_requested = 0;
      drain_running = 0;
    end
  endtask

  task automatic drain(input int limit = 20000);
    int drains_before = drains_done;
    request_drain();
    if (drains_done == drains_before)
      finish_drain(limit);
  endtask

  task automatic read_energy(input int type_index, output logic [47:0] value);
    logic [31:0] low, high;
    reg_read(REG_ENERGY_LO + 16'(2 * type_index), low);
    reg_read(REG_ENERGY_HI + 16'(2 * type_index), high);
    if (high[31:16] != {16{high[15]}})
      fail($sformatf("ENERGY_HI[%0d] 0x%08h is not sign-extended", type_index, high));
    value = {high[15:0], low};
  endtask

  // Types whose terms could take either of two results sum to no single known value, so only the
  // others are compared when some group allows either.
  task automatic check_energies();
    logic [47:0] value;
    wait_idle(200);
    for (int t = 0; t < TYPES; t++) begin
      read_energy(t, value);
      if (energy_a[t] != energy_b[t])
        continue;
      if (value != energy_a[t])
        fail($sformatf("energy of type %0d is 0x%012h, expected 0x%012h", t, value, energy_a[t]));
    end
  endtask

  task automatic check_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status != expected)
      fail($sformatf("STATUS %s is 0x%08h, expected 0x%08h", when, status, expected));
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id != {16'h4254, ID_VERSION, 8'(LANES)})
      fail($sformatf("ID is 0x%08h", id));
  endtask

  // Commit an entry while terms stream; terms accepted after the split use the alternate result.
  task automatic commit_in_traffic(input int index);
    low_run = 0;
    longest_low_run = 0;
    commit_window = 1;
    reg_write(REG_TBL_COMMIT, 32'(index));
    @(posedge clk_core);
    commit_window = 0;
    if (longest_low_run == 0)
      fail("term_ready never fell between a table commit and its acknowledge");
    $display("commit: %0d terms accepted between request and acknowledge, term_ready low for %0d cycles",
             window_terms.size(), longest_low_run);
    while (window_terms.size() > 0) begin
      int term = window_terms.pop_front();
      longint accepted = window_cycles.pop_front();
      count_term(term, accepted >= longest_low_start);
    end
    use_alternate = 1;
  endtask

  // START
  // +test= may name several runs, played in order after one start.
  function automatic void split_tests();
    int first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic start_run();
    logic [31:0] word;
    int waited = 0;
    if (!$value$plusargs("test=%s", test))
      test = "";
    split_tests();
    $timeformat(-9, 2, "", 0);

    // The drain sweeps run on the reset vectors, alone or after the reset run.
    if (!$value$plusargs("vectors=%s", vector_name))
      vector_name = tests[0] == "drain_resets" || tests[0] == "drain_resets_next" ? "resets" : tests[0];
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 1.0;
    if ($value$plusargs("reg_ns=%f", reg_period) == 0)
      reg_period = 10.0;
    if ($value$plusargs("seed=%d", rng_state) != 0)
      rng_state = rng_state * 64'h2545_F491_4F6C_DD1D + 64'h1234_5678;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    for (int g = 0; g < 16; g++)
      group_either[g] = 0;
    for (int t = 0; t < TYPES; t++)
      accepted_of_type[t] = 0;
    for (int i = 0; i < 8; i++)
      ring_matches[i] = 0;
    clear_expected();
    load_vectors();
    $display("run %s: vectors %s, %0d terms, clk_core %.4f ns, clk_reg %.2f ns", test, vector_name, term_total, core_period, reg_period);

    // Both resets from power-up, longer than their minimum.
    clocks_on = 1;
    #(20 * core_period + 10 * reg_period);
    judged = 1;
    rst_reg_n = 1'b1;
    #(3.3);
    rst_core_n = 1'b1;
    core_reset_seen = 1;
    while (!(pos_ready && term_ready) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 1000)
      fail("term_ready and pos_ready did not rise after reset");
    check_id();
    check_status(32'h1, "after reset");

    // Tables of version 0, with one read back of the staged words
    foreach (table_version[0][i]) begin
      int record = table_version[0][i];
      commit_entry(int'(records[record][19:8]), records[record][147:20]);
      if (i == 0)
        for (int k = 0; k < 4; k++) begin
          reg_read(REG_TBL_DATA0 + 16'(k), word);
          if (word != records[record][20 + 32 * k +: 32])
            fail($sformatf("TBL_DATA%0d reads 0x%08h after a write of 0x%08h", k, word, records[record][20 + 32 * k +: 32]));
        end
    end
    load_positions(0, 20000);
  endtask

  // RUNS
  task automatic measure(input string figure, input int first, input int last, output real rate);
    rate = 0.0;
    if (accept_log.size() <= last) begin
      fail($sformatf("%s: only %0d terms accepted", figure, accept_log.size()));
      return;
    end
    rate = 1000.0 * (last - first) / real'(accept_log[last] - accept_log[first]);
    $display("FIGURE %s %.1f", figure, rate);
  endtask

  task automatic run_workload();
    logic [31:0] word;
    logic [47:0] value;
    bit          traffic = 1;
    int          best = -1;
    real         angles, dihedrals;
    reg_read(REG_ID, word);
    $display("FIGURE lanes %0d", word[7:0]);
    $display("FIGURE traffic_start_ns %0d", $time);

    // Angles, then dihedrals, at full rate, with energy reads beside them
    fork
      begin
        accept_log.delete();
        send_group(0, 5);
        wait_sent(20000);
        measure("angles_per_kcycle", 128, 1152, angles);
        wait_core(40);
        accept_log.delete();
        send_group(1, 5);
        wait_sent(20000);
        measure("dihedrals_per_kcycle", 128, 1152, dihedrals);
        traffic = 0;
      end
      while (traffic) begin
        read_energy(below(2), value);
        check_status_bits();
      end
    join
    $display("FIGURE traffic_end_ns %0d", $time);

    // A partition starts an angle every 36 / LANES cycles and a dihedral every 48 / LANES; 99% of that is required.
    if (angles * 9.0 / word[7:0] < 990.0 || dihedrals * 12.0 / word[7:0] < 990.0)
      fail($sformatf("rates of %.1f angles and %.1f dihedrals per 1000 cycles are below 99%% of the plan at %0d lanes",
                     angles, dihedrals, word[7:0]));
    check_model_sums();
    check_energies();
    drain();
    check_energies();

    for (int i = 0; i < 8; i++)
      if (ring_matches[i] == ring_checked && ring_checked > 100)
        best = (best < 0) ? i : best;
    $display("FIGURE ring_latency_cycles %0d", best);
    if (best != 2)
      fail($sformatf("ring latency is %0d clk_ring cycles over %0d checked edges", best, ring_checked));
  endtask

  // The unit model played the same run; its weighted force sum and energies must equal the bench's own.
  task automatic check_model_sums();
    logic [63:0] weighted = '0;
    for (int b = 0; b < BEADS; b++)
      weighted += 64'(b + 1) * {1'b0, expect_a[b]};
    if (weighted != parameter_value[2] || energy_a[0] != parameter_value[3][47:0] || energy_a[1] != parameter_value[4][47:0])
      fail("the bench's expected sums differ from the unit model's");
  endtask

  task automatic check_status_bits();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[31:4] != 0)
      fail($sformatf("STATUS has reserved bits set: 0x%08h", status));
  endtask

  task automatic run_random();
    term_gap = 30;
    frc_policy = FRC_RANDOM;
    frc_percent = 60;
    for (int g = 0; g < 3; g++) begin
      send_group(g);
      if (g == 1) begin
        fork
          wait_sent(40000);
          repeat (6) check_status_bits();
        join
      end else begin
        wait_sent(40000);
      end
      wait_core(below(60));
      drain();
    end
    check_energies();
  endtask

  task automatic run_mixed();
    real rate;
    accept_log.delete();
    send_group(0, 3);
    wait_sent(40000);
    measure("mixed_per_kcycle", 100, 1400, rate);
    drain();
    check_energies();
  endtask

  // The repeated type-6 angle adds the same large energy each time, so every snapshot must be a whole
  // number of them; a torn read is off by 2^32 and is not.
  task automatic run_energy();
    logic [47:0] each = {16'd0, parameter_value[0][31:0]};
    int          entry = int'(parameter_value[1]);
    int          known = 0;
    int          reads = 0;
    bit          traffic = 1;
    logic [31:0] low, high, status;

    for (int i = 0; i < 900; i++) begin
      term_queue.push_back(group_terms[0][0]);
      if (i % 4 == 3)
        term_queue.push_back(group_terms[1][(i / 4) % group_terms[1].size()]);
    end
    fork
      begin
        wait_sent(40000);
        traffic = 0;
      end
      while (traffic) begin
        int upper;
        logic [47:0] value;
        int found = -1;
        reg_read(REG_ENERGY_LO + 16'(2 * 6), low);
        upper = accepted_of_type[6];
        if (chance(50))
          reg_read(REG_STATUS, status);
        reg_read(REG_ENERGY_HI + 16'(2 * (chance(50) ? 6 : below(16))), high);
        value = {high[15:0], low};
        if (high[31:16] != {16{high[15]}})
          fail($sformatf("ENERGY_HI 0x%08h is not sign-extended", high));

        // Only an ENERGY_LO read moves the snapshot.
        if (chance(50)) begin
          logic [31:0] again;
          reg_read(REG_ENERGY_HI + 16'(2 * below(16)), again);
          if (again != high)
            fail($sformatf("a second ENERGY_HI read gave 0x%08h after 0x%08h", again, high));
        end
        for (int k = known; k <= upper && found < 0; k++)
          if (48'(each * 48'(k)) == value)
            found = k;
        if (found < 0)
          fail($sformatf("energy snapshot 0x%012h is no sum of %0d to %0d terms", value, known, upper));
        else
          known = found;
        reads++;
      end
    join
    $display("energy snapshots checked during traffic: %0d, last at %0d of %0d terms", reads, known, accepted_of_type[6]);
    if (reads < 10)
      fail("too few energy reads during traffic");

    // A commit during traffic, then terms that read the new entry
    fork
      begin
        term_gap = 10;
        send_group(1, 2);
        wait_sent(40000);
      end
      begin
        wait_core(50);
        commit_entry(entry, entry_data(1, entry));
        send_group(2);
      end
    join
    wait_sent(40000);
    check_energies();
    drain();

    // A clear during traffic. Terms retired before the snapshot taken ahead of it cannot be in the cleared sum,
    // and terms accepted after its acknowledge must be, so the sum afterwards is a whole number of terms between.
    begin
      int          first = accepted_of_type[6];
      logic [47:0] base = energy_a[6];
      int          after_clear;
      int          total;
      int          retired = -1;
      int          found = -1;
      logic [47:0] snapshot;
      logic [47:0] value;

      repeat (300)
        term_queue.push_back(group_terms[0][0]);
      wait_core(300);
      read_energy(6, snapshot);
      for (int k = 0; k <= accepted_of_type[6] - first && retired < 0; k++)
        if (48'(base + each * 48'(k)) == snapshot)
          retired = k;
      reg_write(REG_CONTROL, 32'h2);
      after_clear = accepted_of_type[6] - first;
      wait_sent(40000);
      wait_idle(200);
      total = accepted_of_type[6] - first;
      read_energy(6, value);
      for (int k = total - after_clear; k <= total - retired && found < 0; k++)
        if (48'(each * 48'(k)) == value)
          found = k;
      $display("clear in traffic: %0d terms retired before it, %0d accepted after it, %0d in the sum of %0d",
               retired, total - after_clear, found, total);
      if (retired <= 0)
        fail($sformatf("the snapshot ahead of the clear, 0x%012h, is no sum of retired terms", snapshot));
      else if (found < 0)
        fail($sformatf("the sum after a clear in traffic, 0x%012h, is no sum of %0d to %0d terms", value,
                       total - after_clear, total - retired));
      for (int t = 0; t < TYPES; t++) begin
        energy_a[t] = t == 6 ? value : '0;
        energy_b[t] = energy_a[t];
      end
      check_energies();
      drain();
    end

    // Clear, then sums start again from zero
    reg_write(REG_CONTROL, 32'h2);
    for (int t = 0; t < TYPES; t++) begin
      energy_a[t] = '0;
      energy_b[t] = '0;
    end
    check_energies();
    send_group(1);
    wait_sent(40000);
    check_energies();
    drain();
  endtask

  task automatic run_midtraffic();
    int old_before, new_before;
    int offsets [5] = '{3, 17, 61, 140, 377};
    int entry = int'(parameter_value[0]);

    // Drains at several offsets into a stream
    send_group(0, 3);
    foreach (offsets[i]) begin
      wait_core(offsets[i]);
      frc_policy = (i % 2) ? FRC_RANDOM : FRC_ALWAYS;
      frc_percent = 50;
      drain();
    end
    wait_sent(40000);
    drain();

    // A second drain request during a drain changes nothing
    send_group(0);
    wait_sent(40000);
    frc_policy = FRC_HOLD;
    request_drain();
    reg_write(REG_CONTROL, 32'h1);
    frc_policy = FRC_ALWAYS;
    finish_drain(20000);
    wait_core(300);
    if (frc_valid)
      fail("a second drain followed a request made during a drain");

    // Commits at several offsets, swapping the entry between its two contents
    frc_policy = FRC_ALWAYS;
    for (int g = 1; g <= 3; g++) begin
      use_alternate = 0;
      stage_entry(entry_data(g % 2, entry));
      old_before = old_results;
      new_before = new_results;
      send_group(g);
      wait_core(20 + 37 * g);
      commit_in_traffic(entry);
      wait_sent(40000);
      $display("group %0d: %0d terms read the old entry, %0d the new one", g, old_results - old_before, new_results - new_before);
      if (old_results == old_before || new_results == new_before)
        fail("the commit did not fall inside the traffic");
    end
    use_alternate = 0;
    drain();
    check_energies();
  endtask

  task automatic run_repeats();
    send_group(0, 3);
    wait_sent(40000);
    drain();
    term_gap = 50;
    send_group(0);
    wait_sent(40000);
    drain();
    check_energies();
  endtask

  task automatic run_credits();
    int held = 0;

    // Bursts of one kind whose beads all share bank 0, then a drain that the host holds off
    send_group(0);
    send_group(1);
    send_group(2);
    wait_sent(60000);
    frc_policy = FRC_HOLD;
    request_drain();
    while (!frc_valid && held < 20000) begin
      @(posedge clk_core);
      held++;
    end
    wait_core(3000);
    if (!frc_valid || drain_next != 0)
      fail("the drain did not wait for frc_ready");
    frc_policy = FRC_RANDOM;
    frc_percent = 10;
    finish_drain(40000);

    frc_policy = FRC_TOGGLE;
    send_group(2, 2);
    send_group(0);
    wait_sent(60000);
    drain();
    frc_policy = FRC_ALWAYS;
    check_energies();
  endtask

  task automatic run_resets();
    logic [31:0] word;
    bit          done = 0;

    // Core reset in mid-traffic; the term offered across it is taken in the first ready cycle.
    // This one is long, so that register-domain accesses complete inside it.
    send_group(0, 2);
    wait_core(300);
    fork
      core_reset(0.4, 30 * int'(reg_period / core_period) + CORE_RESET_CYCLES);
      begin
        wait_core(3);
        check_id();
        reg_write(REG_TBL_DATA0 + 16'd2, 32'h1234_5678);
        reg_read(REG_TBL_DATA0 + 16'd2, word);
        if (word != 32'h1234_5678)
          fail("TBL_DATA2 did not read back during a core reset");
        if (rst_core_n)
          fail("register-domain accesses did not complete inside a core reset");
        reg_read(REG_STATUS, word);
        if (word != 32'h4 && word != 32'h5)
          fail($sformatf("STATUS read across a core reset is 0x%08h, not the clear in progress", word));
      end
    join
    wait_sent(40000);
    drain();

    // The same at the minimum length
    send_group(0);
    wait_core(200);
    core_reset(0.6, core_reset_min());
    wait_sent(40000);
    drain();

    // Core reset during a stalled drain; the drain is dropped and the next one is empty
    send_group(0);
    wait_sent(40000);
    frc_policy = FRC_HOLD;
    request_drain();
    wait_core(600);
    frc_policy = FRC_RANDOM;
    frc_percent = 20;
    wait_core(200);
    core_reset(0.7, core_reset_min());
    frc_policy = FRC_ALWAYS;
    wait_ready(400);
    check_status(32'h1, "after a reset that cut a drain");
    drain();

    // Positions offered across a core reset, the pending one taken in the first ready cycle
    foreach (position_set[1][i])
      position_queue.push_back(position_set[1][i]);
    wait_core(20);
    core_reset(0.2, core_reset_min());
    wait_positions(4000);
    send_group(1);
    wait_sent(40000);
    drain();

    // Register reset in mid-traffic, with an access cut short and one raised right after
    send_group(0, 2);
    fork
      begin
        wait_sent(40000);
        done = 1;
      end
      begin
        bit acknowledged;
        wait_core(100);
        fork
          reg_access(0, REG_STATUS, 32'd0, word, acknowledged);
          reg_reset(2.5 * reg_period + 0.3, reg_reset_min());
        join
        if (acknowledged)
          fail("a STATUS read that crosses two synchronizers finished before a reset 2.5 clk_reg cycles later");
        check_id();
        for (int k = 0; k < 4; k++) begin
          reg_read(REG_TBL_DATA0 + 16'(k), word);
          if (word != 0)
            fail($sformatf("TBL_DATA%0d is 0x%08h after a register reset", k, word));
        end
        while (!done)
          check_status_bits();
      end
    join
    drain();

    // Each reset alone and both together at their minimum lengths, from random states, each followed by a batch.
    // The first three trials have a STATUS read in flight, the others a drain request.
    for (int trial = 0; trial < 6; trial++) begin
      int kind = trial % 3;
      send_group(trial % 2 ? 0 : 1);
      if (trial == 3)
        frc_policy = FRC_HOLD;
      fork
        if (trial >= 3)
          request_drain();
        else
          check_status_bits();
      join_none
      wait_core(50 + below(400));
      case (kind)
        0: core_reset(0.1 * below(10), core_reset_min());
        1: reg_reset(0.1 * below(30), reg_reset_min());
        default: both_resets(0.1 * below(10), 0.1 * below(30));
      endcase
      frc_policy = FRC_ALWAYS;
      wait_sent(40000);
      wait_ready(1000);
      check_id();
      send_group(1);
      wait_sent(40000);
      drain();
    end
    check_energies();

    // An access on every port in the first cycle after each reset
    first_accesses(1, 2);
    first_accesses(0, 3);
    check_energies();
  endtask

  // FIRST ACCESS AFTER A RESET
  // The reset ends 0.3 ns after a rising edge of clk_reg, so a request raised on the next falling edge is
  // sampled on the first rising edge after the reset. The term and position drivers start on the first clk_core
  // edge after it.
  task automatic reset_at_reg_edge(input bit core, output longint released);
    @(posedge clk_reg);
    if (core) begin
      int  cycles = core_reset_min();
      real length = cycles * core_period;
      core_reset(0.3 + $ceil(length / reg_period) * reg_period - length, cycles);
    end else begin
      reg_reset(0.3, reg_reset_min());
    end
    released = cycle;
  endtask

  // A core reset holds the term and position ports through the accumulator clear, and clears the sums that a
  // drain requested at once must return. A register reset leaves the core ports open and the sums intact.
  task automatic first_accesses(input bit core, input int set_index);
    string       name = core ? "core" : "register";
    int          limit = core ? CLEAR_CYCLES + 8 : 2;
    logic [31:0] word;
    longint      released;
    int          positions_before;

    // Term port
    wait_ready(1000);
    reset_at_reg_edge(core, released);
    term_queue.push_back(group_terms[0][0]);
    wait_sent(1000);
    $display("%s reset: term accepted %0d cycles after it", name, accept_log[$] - released);
    if (accept_log[$] - released > limit)
      fail($sformatf("a term offered after a %s reset was accepted %0d cycles after it", name, accept_log[$] - released));
    drain();

    // Position port, with a new position set that the following terms read
    positions_before = position_log.size();
    reset_at_reg_edge(core, released);
    foreach (position_set[set_index][i])
      position_queue.push_back(position_set[set_index][i]);
    wait_positions(4000);
    $display("%s reset: first position accepted %0d cycles after it", name, position_log[positions_before] - released);
    if (position_log[positions_before] - released > limit)
      fail($sformatf("a position offered after a %s reset was accepted %0d cycles after it", name,
                     position_log[positions_before] - released));
    send_group(set_index);
    wait_sent(4000);
    drain();

    // Force drain, requested on the first clk_reg edge
    send_group(0);
    wait_sent(4000);
    wait_idle(200);
    reset_at_reg_edge(core, released);
    drain();

    // Register port
    reset_at_reg_edge(core, released);
    if (core) begin
      // The read crosses both ways in a few clk_reg cycles, well inside the clear.
      reg_read(REG_STATUS, word);
      if (word != 32'h4)
        fail($sformatf("STATUS read on the first clk_reg edge after a core reset is 0x%08h, not the clear", word));
      check_id();
    end else begin
      check_id();
      check_status(32'h1, "on the first clk_reg edge after a register reset");
    end
  endtask

  // Kind 0 is the core reset alone, 1 the register reset alone, 2 both; the offset counts from the request.
  task automatic reset_after_raise(input int kind, input real offset);
    wait (reg_req);
    fork
      if (kind != 1)
        core_reset(offset, core_reset_min());
      if (kind != 0)
        reg_reset(offset, reg_reset_min());
    join
  endtask

  // Resets at their minimum length, started at each nanosecond of a STATUS read and of a table commit.
  task automatic run_sweep();
    logic [31:0] word;
    realtime     started;
    real         read_span, commit_span;
    int          trials = int'(parameter_value[0]);

    // Spans of an undisturbed read and commit
    started = $realtime;
    reg_read(REG_STATUS, word);
    read_span = $realtime - started;
    begin
      int term = group_terms[0][0];
      int index = entry_index(term);
      stage_entry(entry_data(0, index));
      started = $realtime;
      reg_write(REG_TBL_COMMIT, 32'(index));
      commit_span = $realtime - started;
    end
    $display("spans: STATUS read %.1f ns, table commit %.1f ns", read_span, commit_span);

    for (int kind = 0; kind < 3; kind++)
      for (real offset = 0.0; offset < read_span + 2.0 * reg_period; offset += core_period) begin
        bit acknowledged;
        fork
          reg_access(0, REG_STATUS, 32'd0, word, acknowledged);
          reset_after_raise(kind, offset);
        join
        if (kind == 0 && !acknowledged)
          fail($sformatf("a STATUS read cut by a core reset at %.1f ns was dropped", offset));
        if (acknowledged && (word[31:4] != 0 || word[1]))
          fail($sformatf("STATUS read across a reset at %.1f ns returned 0x%08h", offset, word));
        wait_ready(1000);
        check_id();
        check_status(32'h1, "after a reset trial");
      end

    for (int kind = 0; kind < 3; kind++) begin
      group_either[kind] = kind != 0;
      foreach (group_terms[kind][i]) begin
        int term = group_terms[kind][i];
        int index = entry_index(term);
        real offset = (commit_span + 2.0 * reg_period) * i / trials;
        bit acknowledged;
        stage_entry(entry_data(1, index));
        fork
          reg_access(1, REG_TBL_COMMIT, 32'(index), word, acknowledged);
          reset_after_raise(kind, offset);
        join
        if (kind == 0 && !acknowledged)
          fail($sformatf("a commit cut by a core reset at %.1f ns was not performed again", offset));
        wait_ready(1000);
      end
    end

    // One term per entry: the core-reset trials must have written the new contents
    use_alternate = 1;
    for (int kind = 0; kind < 3; kind++)
      send_group(kind);
    wait_sent(40000);
    drain();
    check_energies();
  endtask

  // DRAIN WRITE ACROSS A CORE RESET
  // Terms spread over the first group, so that a drain that misses the clear after a reset returns a force.
  task automatic load_sums();
    int count = group_terms[0].size();
    for (int i = 0; i < 8; i++)
      term_queue.push_back(group_terms[0][i * count / 8]);
    wait_sent(2000);
    wait_idle(200);
  endtask

  // A core reset at its minimum length, and two clk_reg cycles longer, falls at each eighth of a clk_reg cycle from
  // one cycle before a drain write until the host would take the write's undisturbed acknowledge. The host holds
  // frc_ready low until the reset ends, so every beat it takes comes after the reset and must be zero. An
  // acknowledge that rises while rst_core_n is low answers an access that the core performed before its reset.
  task automatic run_drain_resets();
    logic [31:0] word;
    bit          acknowledged;
    real         step = reg_period / 8.0;
    // Each fall comes a tenth of a step late, so that it never meets a clock edge.
    real         nudge = step / 10.0;
    real         ack_span, seen_span;
    int          lengths [2];
    int          window_limit;
    int          drain_limit = CLEAR_CYCLES + BEADS + 64;
    int          window_edges = 0;
    int          answered_in_reset = 0;
    int          points = 0;
    int          forces = 0;

    reg_limit = 200;
    lengths[0] = core_reset_min();
    lengths[1] = core_reset_min() + $rtoi($ceil(2.0 * reg_period / core_period));
    window_limit = $rtoi($floor(lengths[0] * core_period / reg_period));

    // Undisturbed drain write
    load_sums();
    for (int b = 0; b < BEADS; b++)
      if (expect_a[b] != 0)
        forces++;
    if (forces == 0)
      fail("the terms ahead of the drain sweep leave no force to clear");
    drain_requested = 1;
    drain_acknowledged = 0;
    reg_access(1, REG_CONTROL, 32'h1, word, acknowledged);
    drain_acknowledged = 1;
    if (!acknowledged) begin
      fail("the undisturbed drain write was not acknowledged");
      return;
    end
    ack_span = ack_rise_time - reg_raise_time;
    seen_span = reg_seen_time - reg_raise_time;
    finish_drain(4000);
    $display("undisturbed drain write: reg_ack rose %.2f ns after the request and was taken at %.2f ns", ack_span, seen_span);

    // Sweep
    foreach (lengths[l])
      for (int n = -8; n * step + nudge < seen_span; n++) begin
        real     offset = n * step + nudge;
        realtime released;
        realtime due;
        realtime drain_from;
        int      drains_before;
        int      beats_before;
        int      nonzero_before;
        int      beats;
        string   answer;

        load_sums();
        frc_policy = FRC_HOLD;
        drains_before = drains_done;
        drain_requested = 1;
        drain_acknowledged = 0;
        @(negedge clk_reg);
        beats_before = beats_taken;
        nonzero_before = beats_nonzero;
        fork
          reg_access(1, REG_CONTROL, 32'h1, word, acknowledged);
          begin
            core_reset(reg_period + offset, lengths[l]);
            released = $realtime;
            frc_policy = FRC_ALWAYS;
          end
        join
        points++;

        // Acknowledge and its timing
        answer = "none";
        if (!acknowledged) begin
          fail($sformatf("a drain write with a core reset at %.2f ns was not acknowledged", offset));
        end else begin
          due = (released > reg_raise_time ? released : reg_raise_time) + seen_span + 2.0 * reg_period;
          if (reg_seen_time > due)
            fail($sformatf("a drain write with a core reset at %.2f ns was acknowledged %.2f ns after the release",
                           offset, reg_seen_time - released));
          if (ack_rise_time < core_fall_time)
            answer = $sformatf("%.2f ns from the fall, before it", ack_rise_time - core_fall_time);
          else if (ack_rise_in_reset)
            answer = $sformatf("%.2f ns from the fall, clk_reg edge %0d of the reset", ack_rise_time - core_fall_time,
                               ack_rise_edge);
          else
            answer = $sformatf("%.2f ns from the fall, %.2f ns after the release", ack_rise_time - core_fall_time,
                               ack_rise_time - released);
          if (ack_rise_in_reset && ack_rise_time >= core_fall_time) begin
            answered_in_reset++;
            if (ack_rise_edge > window_edges)
              window_edges = ack_rise_edge;
            if (offset < 0.0)
              fail($sformatf("a drain write requested %.2f ns into a core reset was acknowledged inside it", -offset));
            else if (ack_rise_edge > window_limit)
              fail($sformatf("reg_ack rose on clk_reg edge %0d of a core reset, past the %0d of its minimum length",
                             ack_rise_edge, window_limit));
          end
        end

        // Drain after the clear
        drain_from = acknowledged && reg_seen_time > released ? reg_seen_time : released;
        while (drains_done == drains_before && $realtime < drain_from + drain_limit * core_period)
          @(posedge clk_core);
        beats = beats_taken - beats_before;
        $display("drain write, %0d-cycle core reset at %.2f ns: acknowledge %s; %0d beats, %0d with a force, %.0f ns after the release",
                 lengths[l], offset, answer, beats, beats_nonzero - nonzero_before, $realtime - released);
        if (drains_done == drains_before) begin
          fail($sformatf("no whole drain within %0d cycles of a drain write cut by a core reset at %.2f ns (%0d beats)",
                         drain_limit, offset, beats));
          drain_requested = 0;
          drain_running = 0;
          drain_next = 0;
        end else if (beats != BEADS) begin
          fail($sformatf("%0d beats followed a drain write cut by a core reset at %.2f ns", beats, offset));
        end
        if (beats_nonzero != nonzero_before)
          fail($sformatf("%0d beats with a force after a core reset at %.2f ns", beats_nonzero - nonzero_before, offset));

        // Nothing more
        check_status(32'h1, $sformatf("after a drain write with a core reset at %.2f ns", offset));
        if (beats_taken != beats_before + beats)
          fail($sformatf("%0d beats after the drain that followed a core reset at %.2f ns", beats_taken - beats_before - beats,
                         offset));
      end

    $display("drain sweep: %0d points, %0d acknowledged inside the reset", points, answered_in_reset);
    $display("FIGURE reset_ack_window_edges %0d", window_edges);
    check_energies();
  endtask

  // REGISTER CLOCK CHANGE
  // The sign-off bench allows twelve runs, so a test that wants a slower clk_reg after the runs before it in
  // the same list sets it with +next_reg_ns. The clock generator reads the period on every half cycle.
  task automatic change_reg_clock();
    real period;

    if (!$value$plusargs("next_reg_ns=%f", period))
      return;
    @(negedge clk_reg);
    reg_period = period;
    repeat (4) @(negedge clk_reg);
    $display("clk_reg changed to %.2f ns at %.2f ns", reg_period, $realtime);
  endtask

`ifdef BTU_TB_LATE_RESOLUTION
  // SYNCHRONIZER LATE RESOLUTION
  // A first stage that meets a change of its input may resolve either way, so a synchronized copy can arrive one
  // edge of its clock later than in this zero-delay model. With late_enable set, each first stage whose input
  // differs from it on an edge keeps its old value for that edge at random, by a force that the next edge releases.
  // The input may have changed anywhere since the last edge, which stands for the same change arriving just
  // before this edge. A test sets late_enable only for itself, so every other test keeps the zero-delay outcome.
  localparam int SYNCS = 6;

  bit          late_enable = 0;
  logic [63:0] late_state = 64'hD1B5_4A32_D192_ED03;
  bit          sync_held [SYNCS];
  logic        sync_value [SYNCS];
  int          sync_changes [SYNCS];
  int          sync_late [SYNCS];
  string       sync_name [SYNCS] = '{"rst_core_n to clk_core", "rst_core_n to clk_reg", "core_up to clk_reg",
                                     "front_go to clk_core", "xreq to clk_core", "xack to clk_reg"};

  function automatic bit resolve_late(int index);
    late_state ^= late_state << 13;
    late_state ^= late_state >> 7;
    late_state ^= late_state << 17;
    sync_changes[index]++;
    if (late_state[32]) begin
      sync_late[index]++;
      return 1;
    end
    return 0;
  endfunction

  // The force takes a held copy, since a forced expression would follow any later change of the stage.
  `define BTU_TB_LATE_SYNC(index, path) \
    always @(posedge path.clk) \
      if (sync_held[index]) begin \
        release path.stage1; \
        sync_held[index] = 0; \
      end else if (late_enable && path.async_in !== path.stage1 && resolve_late(index)) begin \
        sync_value[index] = path.stage1; \
        force path.stage1 = sync_value[index]; \
        sync_held[index] = 1; \
      end

  `BTU_TB_LATE_SYNC(0, dut.u_core_reset_sync)
  `BTU_TB_LATE_SYNC(1, dut.u_core_reset_reg_sync)
  `BTU_TB_LATE_SYNC(2, dut.u_regif.u_core_up_sync)
  `BTU_TB_LATE_SYNC(3, dut.u_front_go_sync)
  `BTU_TB_LATE_SYNC(4, dut.u_host.u_xreq_sync)
  `BTU_TB_LATE_SYNC(5, dut.u_regif.u_xack_sync)
  `undef BTU_TB_LATE_SYNC

  // Stale release
  // A core that leaves its reset while the front end's release from before the reset is still high must not take
  // it. Such resets are counted, so that a test can show it reached them.
  int stale_releases = 0;
  bit core_held_before = 0;

  always @(posedge clk_core) begin
    if (late_enable && core_held_before && dut.core_rst_n && dut.front_go_core)
      stale_releases++;
    core_held_before = !dut.core_rst_n;
  end

  task automatic start_late_resolution();
    int seed;

    if ($value$plusargs("late_seed=%d", seed))
      late_state = 64'(seed) ^ 64'hD1B5_4A32_D192_ED03;
    foreach (sync_changes[i]) begin
      sync_changes[i] = 0;
      sync_late[i] = 0;
    end
    stale_releases = 0;
    late_enable = 1;
  endtask

  // Every synchronizer must have resolved both ways, and some core reset must have ended on a stale release.
  task automatic stop_late_resolution();
    int late_total = 0;

    late_enable = 0;
    foreach (sync_changes[i]) begin
      $display("late resolution, %s: %0d of %0d changes one edge late", sync_name[i], sync_late[i],
               sync_changes[i]);
      late_total += sync_late[i];
      if (sync_late[i] == 0 || sync_late[i] == sync_changes[i])
        fail($sformatf("the %s synchronizer did not resolve both ways (%0d of %0d changes late)", sync_name[i],
                       sync_late[i], sync_changes[i]));
    end
    $display("late resolution: %0d late edges, %0d core resets ended with the old release still high", late_total,
             stale_releases);
    if (late_total == 0)
      fail("no synchronizer resolved late");
    if (stale_releases == 0)
      fail("no core reset ended with the old release still high, so the core's wait for it went unchecked");
  endtask
`endif

  // NEXT BATCH AFTER A DRAIN WRITE ACROSS A CORE RESET
  function automatic bit sums_loaded();
    for (int b = 0; b < BEADS; b++)
      if (expect_a[b] != 0)
        return 1;
    return 0;
  endfunction

  // Readies rise no earlier than edge 131 or the fourth edge after the front end's release, and with no drain owed
  // no later than edge 131 or five edges after the last edge within five clk_reg and eight clk_core cycles of the
  // release, whichever is later.
  int front_margin_least = -1;

  task automatic judge_readies(input string where, input bit owed, input bit drain_first, inout int earliest,
                               inout int worst_free, inout int worst_bound, inout int worst_owed, inout int bounded);
    int term_rise = term_ready_seen - 1;
    int pos_rise = pos_ready_seen - 1;
    int first_rise = term_rise < pos_rise ? term_rise : pos_rise;
    int bound = edges_in_bound + 5 > READY_EDGE ? edges_in_bound + 5 : READY_EDGE;

    if (term_ready_seen < 0 || pos_ready_seen < 0) begin
      fail($sformatf("term_ready or pos_ready never rose after a %s", where));
      return;
    end
    if (term_rise < READY_EDGE || pos_rise < READY_EDGE)
      fail($sformatf("after a %s term_ready rose on edge %0d and pos_ready on %0d, before edge %0d", where, term_rise,
                     pos_rise, READY_EDGE));
`ifdef BTU_TB_LATE_RESOLUTION
    if (front_release_seen < 0)
      fail($sformatf("after a %s the readies rose with no release from the front end", where));
    else if (first_rise < front_release_seen + 4)
      fail($sformatf("after a %s term_ready rose on edge %0d and pos_ready on %0d, before the fourth edge after the front end's release, given after edge %0d",
                     where, term_rise, pos_rise, front_release_seen));
    else if (front_margin_least < 0 || first_rise - front_release_seen < front_margin_least)
      front_margin_least = first_rise - front_release_seen;
`endif
    if (earliest < 0 || pos_rise < earliest)
      earliest = pos_rise;
    if (term_rise < earliest)
      earliest = term_rise;
    if (owed) begin
      if (pos_rise > worst_owed)
        worst_owed = pos_rise;
      return;
    end

    bounded++;
    if (pos_rise > bound)
      fail($sformatf("with no drain owed, pos_ready rose on edge %0d after a %s, past edge %0d", pos_rise, where, bound));
    if (!drain_first && term_rise > bound)
      fail($sformatf("with no drain owed, term_ready rose on edge %0d after a %s, past edge %0d", term_rise, where,
                     bound));
    if (pos_rise > worst_free) begin
      worst_free = pos_rise;
      worst_bound = bound;
    end
    if (!drain_first && term_rise > worst_free) begin
      worst_free = term_rise;
      worst_bound = bound;
    end
  endtask

  // The sweep of run_drain_resets, with the terms of a next batch offered without a gap from the release of
  // rst_core_n. Those terms carry the sums that the next point's drain write must not return. A write answered
  // inside the reset, or answered before the fall and then drained again, leaves an owed drain, which must be
  // offered before the core takes any term and must return 1024 zero beats. A write answered after the release
  // was performed again after the reset, so its drain may follow terms and is judged against them. Core resets
  // with no access in flight follow, so that term_ready too is held to the release bound.
  // Built with BTU_TB_LATE_RESOLUTION, the synchronizers resolve late at random throughout, so that a
  // minimum-length reset can end before the front end has dropped its release.
  task automatic run_drain_resets_next();
    logic [31:0] word;
    bit          acknowledged;
    real         step = reg_period / 8.0;
    // Each fall comes a tenth of a step late, so that it never meets a clock edge.
    real         nudge = step / 10.0;
    real         seen_span;
    realtime     bound_span = 5.0 * reg_period + 8.0 * core_period;
    int          lengths [2];
    int          drain_limit = CLEAR_CYCLES + BEADS + 64;
    int          batch_size = 16;
    int          points = 0;
    int          answered = 0;
    int          answered_in_reset = 0;
    int          answered_early = 0;
    int          owed_seen = 0;
    int          bounded = 0;
    int          earliest_rise = -1;
    int          worst_free_rise = -1;
    int          worst_free_bound = -1;
    int          worst_owed_pos_rise = -1;
    int          quiet = 0;

    reg_limit = 200;
    term_gap = 0;
    term_pause = 0;
    frc_policy = FRC_ALWAYS;
`ifdef BTU_TB_LATE_RESOLUTION
    start_late_resolution();
`endif
    lengths[0] = core_reset_min();
    lengths[1] = core_reset_min() + $rtoi($ceil(2.0 * reg_period / core_period));

    // Undisturbed drain write
    load_sums();
    drain_requested = 1;
    drain_acknowledged = 0;
    reg_access(1, REG_CONTROL, 32'h1, word, acknowledged);
    drain_acknowledged = 1;
    if (!acknowledged) begin
      fail("the undisturbed drain write was not acknowledged");
`ifdef BTU_TB_LATE_RESOLUTION
      late_enable = 0;
`endif
      return;
    end
    seen_span = reg_seen_time - reg_raise_time;
    finish_drain(4000);

    // Sweep
    foreach (lengths[l])
      for (int n = -8; n * step + nudge < seen_span; n++) begin
        real     offset = n * step + nudge;
        string   where = $sformatf("%0d-cycle core reset at %.2f ns", lengths[l], offset);
        bit      in_reset;
        bit      early;
        bit      owed;
        bit      host_drain;
        bit      drain_first;
        int      drains_before;
        int      beats_before;
        int      nonzero_before;
        int      drains;
        int      beats;
        int      nonzero;
        int      waited = 0;
        string   kind;

        if (!sums_loaded())
          load_sums();
        wait_idle(200);
        frc_policy = FRC_HOLD;
        drains_before = drains_done;
        drain_requested = 1;
        drain_acknowledged = 0;
        @(negedge clk_reg);
        beats_before = beats_taken;
        nonzero_before = beats_nonzero;
        fork
          reg_access(1, REG_CONTROL, 32'h1, word, acknowledged);
          begin
            core_reset(reg_period + offset, lengths[l]);
            frc_policy = FRC_ALWAYS;
            watch_release(bound_span);
            for (int i = 0; i < batch_size; i++)
              term_queue.push_back(group_terms[0][i * group_terms[0].size() / batch_size]);
          end
        join
        points++;

        // Acknowledge
        in_reset = acknowledged && ack_rise_in_reset && ack_rise_time >= core_fall_time;
        early = acknowledged && ack_rise_time < core_fall_time;
        host_drain = acknowledged && !in_reset && !early;
        if (!acknowledged)
          fail($sformatf("a drain write with a %s was not acknowledged", where));
        answered += acknowledged;
        answered_in_reset += in_reset;
        answered_early += early;

        // Batch, and the drains around it
        wait_sent(4000);
        while ((drain_running || (drains_done == drains_before && (in_reset || host_drain))) && waited < drain_limit) begin
          @(posedge clk_core);
          waited++;
        end
        wait_idle(200);
        waited = 0;
        while (drain_running && waited < drain_limit) begin
          @(posedge clk_core);
          waited++;
        end
        release_watch = 0;
        if (drains_done == drains_before) begin
          drain_requested = 0;
          drain_running = 0;
          drain_next = 0;
        end
        drains = drains_done - drains_before;
        beats = beats_taken - beats_before;
        nonzero = beats_nonzero - nonzero_before;

        // A drain written before the fall may be sent again, and then it is owed like one answered inside it.
        owed = in_reset || (early && frc_valid_seen >= 0);
        owed_seen += owed && frc_valid_seen >= 0;
        kind = in_reset ? "answered inside the reset" : early ? "answered before the fall" :
               acknowledged ? "answered after the release" : "not answered";
        $display("next batch, %s: write %s; drain offered on edge %0d, first term on edge %0d;", where, kind,
                 frc_valid_seen, term_taken_seen, " term_ready rose on edge %0d, pos_ready on %0d;", term_ready_seen - 1,
                 pos_ready_seen - 1, " %0d drains, %0d beats, %0d with a force", drains, beats, nonzero);

        // Owed drain ahead of the batch
        if (in_reset && frc_valid_seen < 0)
          fail($sformatf("a drain write answered inside a %s was never drained after the release", where));
        if (owed && frc_valid_seen >= 0) begin
          if (term_taken_seen >= 0 && term_taken_seen <= frc_valid_seen)
            fail($sformatf("after a %s a term was accepted on edge %0d, before the owed drain was offered on edge %0d",
                           where, term_taken_seen, frc_valid_seen));
          if (drains != 1 || beats != BEADS)
            fail($sformatf("the owed drain after a %s gave %0d drains and %0d beats, not one of %0d", where, drains,
                           beats, BEADS));
          if (nonzero != 0)
            fail($sformatf("the owed drain after a %s returned %0d beats with a force", where, nonzero));
        end
        if (early && !owed && drains != 0)
          fail($sformatf("a drain that the host did not request ran after a %s", where));
        if (host_drain && (drains != 1 || beats != BEADS))
          fail($sformatf("the drain write performed again after a %s gave %0d drains and %0d beats", where, drains,
                         beats));
        if (term_taken_seen < 0)
          fail($sformatf("no term of the next batch was accepted after a %s", where));

        // Readiness
        // A drain request that reaches the core first holds term_ready low until the drain ends.
        drain_first = host_drain && frc_valid_seen >= 0 && frc_valid_seen <= term_ready_seen;
        judge_readies(where, owed, drain_first, earliest_rise, worst_free_rise, worst_free_bound, worst_owed_pos_rise,
                      bounded);
      end

    // Resets alone, from a falling clk_reg edge
    foreach (lengths[l])
      for (int n = 0; n < 8; n++) begin
        string where = $sformatf("%0d-cycle core reset alone at %.2f ns", lengths[l], n * step + nudge);
        int    drains_before = drains_done;

        wait_idle(200);
        @(negedge clk_reg);
        core_reset(n * step + nudge, lengths[l]);
        watch_release(bound_span);
        for (int i = 0; i < batch_size; i++)
          term_queue.push_back(group_terms[0][i * group_terms[0].size() / batch_size]);
        wait_sent(4000);
        wait_idle(200);
        release_watch = 0;
        quiet++;
        $display("next batch, %s: term_ready rose on edge %0d, pos_ready on %0d, first term on edge %0d", where,
                 term_ready_seen - 1, pos_ready_seen - 1, term_taken_seen);
        if (drains_done != drains_before || frc_valid_seen >= 0)
          fail($sformatf("a drain ran after a %s", where));
        if (term_taken_seen < 0)
          fail($sformatf("no term of the next batch was accepted after a %s", where));
        judge_readies(where, 0, 0, earliest_rise, worst_free_rise, worst_free_bound, worst_owed_pos_rise, bounded);
      end

    // Last batch
    drain();
    check_energies();
`ifdef BTU_TB_LATE_RESOLUTION
    stop_late_resolution();
`endif

    $display("next batch sweep: %0d points, %0d acknowledged (%0d inside the reset, %0d before the fall),", points,
             answered, answered_in_reset, answered_early, " %0d owed drains seen, %0d resets alone", owed_seen, quiet);
    $display("next batch sweep: readies rose on edge %0d at the earliest;", earliest_rise,
             " with no drain owed on edge %0d at the latest of %0d points, bound %0d;", worst_free_rise, bounded,
             worst_free_bound, " with a drain owed pos_ready on edge %0d at the latest", worst_owed_pos_rise);
`ifdef BTU_TB_LATE_RESOLUTION
    $display("next batch sweep: readies rose %0d edges at the least after the front end's release", front_margin_least);
`endif
    if (owed_seen == 0)
      fail("no drain was owed across a core reset, so the order of drain and next batch went unchecked");
    if (bounded == 0)
      fail("no reset left no drain owed, so the release bound went unchecked");
  endtask

  // Partition 0 takes the last angle of the block and closes on a tie when the dihedrals reach the head of the
  // window, and another partition that empties first takes their kind. Partition 0 must then reopen for angles,
  // so once the dihedrals have their partition no angle waits longer than two angle intervals. Which partition
  // empties first depends on the phase of the partitions' schedules, which a core reset restarts, so the sequence
  // is played once from each start cycle within an angle interval.
  task automatic run_dispatch();
    int     interval = (36 + LANES - 1) / LANES;
    int     limit = 2 * interval;
    int     held = group_terms[1].size() + group_terms[2].size();

    for (int start = 0; start < interval; start++) begin
      int     wait_index = -1;
      longint waited = 0;
      longint longest = 0;

      core_reset(0.3, core_reset_min());
      wait_ready(1000);
      wait_core(start);
      send_group(0);
      wait_sent(1000);
      wait_core(200);
      accept_log.delete();
      send_group(1);
      send_group(2);
      send_group(3);
      wait_sent(4000);
      for (int i = 1; i < accept_log.size(); i++) begin
        longint gap = accept_log[i] - accept_log[i - 1];
        if (wait_index < 0 && gap > limit) begin
          wait_index = i;
          waited = gap;
        end else if (wait_index >= 0 && gap > longest) begin
          longest = gap;
        end
      end
      $display("dispatch from cycle %0d: the dihedrals waited %0d cycles after term %0d, then terms waited at most %0d cycles",
               start, waited, wait_index, longest);
      if (wait_index < held)
        fail("the dihedrals never waited at the head of the window for a partition to change kind");
      else if (longest > limit)
        fail($sformatf("an angle waited %0d cycles after the dihedrals had a partition, so the closing partition did not reopen",
                       longest));
    end
    drain();
    check_energies();
  endtask

  function automatic int entry_index(int term);
    return int'(records[term_record[term]][369:360]);
  endfunction

  task automatic run_directed();
    logic [31:0] word;
    int          cancelled = int'(parameter_value[0]);
    int          rebuilt = int'(parameter_value[1]);
    int          accepted_before;
    bit          acknowledged;

    // After angles on every partition, a dihedral ahead of angles must not block
    for (int pass = 0; pass < 2; pass++) begin
      send_group(0);
      wait_sent(2000);
      if (pass == 0)
        wait_core(100);
      accepted_before = accepted_total;
      send_group(1);
      wait_sent(500);
      if (accepted_total != accepted_before + group_terms[1].size())
        fail("a dihedral ahead of angles was not accepted within 500 cycles");
      drain(3000);
    end

    // A pause inside a batch does not let positions in
    send_group(2);
    wait_sent(2000);
    begin
      int positions_before = positions_accepted;
      for (int i = 0; i + 1 < position_set[1].size(); i++)
        position_queue.push_back(position_set[1][i]);
      term_pause = 1;
      wait_core(40);
      reg_read(REG_STATUS, word);
      if (!word[3])
        fail($sformatf("STATUS 0x%08h shows no open batch during a pause", word));
      term_pause = 0;
      send_group(3);
      wait_sent(2000);
      wait_core(40);
      if (positions_accepted != positions_before)
        fail("positions were accepted in a paused batch");
      drain();
      wait_positions(2000);
    end
    // The last position goes with the first term of the next batch on one edge.
    position_queue.push_back(position_set[1][position_set[1].size() - 1]);
    send_group(4);
    wait_sent(4000);
    if (last_position_cycle != accept_log[accept_log.size() - group_terms[4].size()])
      fail("the last position and the first term of a batch were not taken on one edge");
    drain();

    // A commit behind a stalled drain is cancelled by a register reset
    send_group(5);
    wait_sent(2000);
    frc_policy = FRC_HOLD;
    request_drain();
    reg_read(REG_STATUS, word);
    if (word != 32'h2 && word != 32'hA)
      fail($sformatf("STATUS during a stalled drain is 0x%08h", word));
    stage_entry(entry_data(1, cancelled));
    fork
      reg_access(1, REG_TBL_COMMIT, 32'(cancelled), word, acknowledged);
      reg_reset(20 * reg_period + 0.2, reg_reset_min());
    join
    if (acknowledged)
      fail("a commit waiting behind a drain was acknowledged");
    reg_read(REG_STATUS, word);
    if (word[31:4] != 0 || !(word[0] || word[1]))
      fail($sformatf("STATUS after a register reset returned 0x%08h", word));
    frc_policy = FRC_ALWAYS;
    finish_drain(4000);
    send_group(6);
    wait_sent(2000);
    drain();

    // A core reset between the words of an entry
    begin
      logic [127:0] entry = entry_data(2, rebuilt);
      for (int k = 0; k < 3; k++)
        reg_write(REG_TBL_DATA0 + 16'(k), entry[32 * k +: 32]);
      core_reset(0.3, core_reset_min());
      reg_write(REG_TBL_DATA0 + 16'd3, entry[127:96]);
      for (int k = 0; k < 4; k++) begin
        reg_read(REG_TBL_DATA0 + 16'(k), word);
        if (word != entry[32 * k +: 32])
          fail($sformatf("TBL_DATA%0d changed across a core reset", k));
      end
      reg_write(REG_TBL_COMMIT, 32'(rebuilt));
    end
    wait_ready(1000);
    send_group(7);
    wait_sent(2000);
    drain();
    check_energies();

    // Probes queued behind a commit fill every partition's input slots as soon as term_ready rises
    begin
      int probe = int'(parameter_value[2]);
      int waited = 0;
      stage_entry(entry_data(3, probe));
      fork
        reg_write(REG_TBL_COMMIT, 32'(probe));
        begin
          while (term_ready && waited < 2000) begin
            @(posedge clk_core);
            waited++;
          end
          send_group(8);
        end
      join
      if (waited >= 2000)
        fail("term_ready did not fall for a table commit");
      wait_sent(2000);
      drain();
      check_energies();

      // A core reset right after the acknowledge keeps the entry that the acknowledge reported
      stage_entry(entry_data(4, probe));
      reg_write(REG_TBL_COMMIT, 32'(probe));
      core_reset(0.3, core_reset_min());
      wait_ready(1000);
      send_group(9);
      wait_sent(2000);
      drain();
      check_energies();
    end
  endtask

  initial begin
    start_run();
    foreach (tests[i])
      case (tests[i])
        "workload": run_workload();
        "random": run_random();
        "mixed": run_mixed();
        "energy": run_energy();
        "midtraffic": run_midtraffic();
        "repeats": run_repeats();
        "credits": run_credits();
        "resets": run_resets();
        "sweep": run_sweep();
        "directed": run_directed();
        "dispatch": run_dispatch();
        "drain_resets": run_drain_resets();
        "drain_resets_next": begin
          change_reg_clock();
          run_drain_resets_next();
        end
        default: fail($sformatf("unknown test '%s'", tests[i]));
      endcase
    wait_core(20);
    finish_run();
  end

endmodule
