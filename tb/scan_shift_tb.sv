// Scan shift testbench for the placed netlist of the partition or, with SHIFT_TOP defined, of the top.
`timescale 1ps / 1ps

module scan_shift_tb;

`ifdef SHIFT_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif

  // The netlist has no delays, so the periods only have to differ. They differ so that a chain that runs on
  // another clock than its chain file names cannot line up with its pattern.
  function automatic int period(input int domain);
    case (domain)
      0: return 10000;
      1: return 13000;
      default: return 17000;
    endcase
  endfunction

  function automatic string clock_name(input int domain);
    case (domain)
      0: return "clk_core";
      1: return "clk_ring";
      default: return "clk_reg";
    endcase
  endfunction

  logic [2:0]        clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                log;

  // DESIGN
  // Shift mode holds scan_en high, which also opens every clock gate. The resets are synchronous and stay
  // released, and every other input is held low.
`ifdef SHIFT_TOP
  btu dut (
    .clk_core   (clock[0]),
    .rst_core_n (1'b1),
    .clk_ring   (clock[1]),
    .clk_reg    (clock[2]),
    .rst_reg_n  (1'b1),
    .term_valid (1'b0),
    .term_ready (),
    .term_data  (64'b0),
    .pos_valid  (1'b0),
    .pos_ready  (),
    .pos_bead   (10'b0),
    .pos_data   (64'b0),
    .frc_valid  (),
    .frc_ready  (1'b0),
    .frc_bead   (),
    .frc_data   (),
    .frc_last   (),
    .ring_in    (288'b0),
    .ring_out   (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  btu_part dut (
    .clk_core     (clock[0]),
    .rst_core_n   (1'b1),
    .plink_valid  (1'b0),
    .plink_kind   (1'b0),
    .plink_type   (4'b0),
    .plink_pos    (256'b0),
    .plink_credit (),
    .flink_valid  (),
    .flink_frc    (),
    .flink_energy (),
    .flink_credit (1'b0),
    .tbl_valid    (1'b0),
    .tbl_addr     (11'b0),
    .tbl_data     (64'b0),
    .tbl_done     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // SHIFT ONE CLOCK DOMAIN
  // Each cycle drives a new bit into every chain of the domain at the falling edge and records scan_in and
  // scan_out a quarter period later, so a chain of L flops shows its input of L cycles before. The bits come
  // from a 32-bit xorshift generator, so the pattern does not depend on the simulator.
  task automatic shift(input int domain, input logic [CHAINS-1:0] chains, input int cycles, input int seed);
    logic [31:0] state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (chains[chain]) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          scan_in[chain] = state[31];
        end
      #(period(domain) / 4);
      $fdisplay(log, "%s %0d %b %b", clock_name(domain), cycle, scan_in, scan_out);
      #(period(domain) / 4) clock[domain] = 1'b1;
      #(period(domain) / 2) clock[domain] = 1'b0;
    end
  endtask

  // RUN
  initial begin
    string log_name;
    logic [CHAINS-1:0] core_chains, ring_chains, reg_chains;
    int core_cycles, ring_cycles, reg_cycles;
    int seed;

    if (!$value$plusargs("log=%s", log_name))
      log_name = "scan_shift.log";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (seed <= 0)
      $fatal(1, "seed must be positive for the xorshift generator");
    if (!$value$plusargs("core_chains=%h", core_chains) || !$value$plusargs("core_cycles=%d", core_cycles))
      $fatal(1, "core_chains and core_cycles must be given");
    ring_chains = '0;
    reg_chains = '0;
    ring_cycles = 0;
    reg_cycles = 0;
`ifdef SHIFT_TOP
    if (!$value$plusargs("ring_chains=%h", ring_chains) || !$value$plusargs("ring_cycles=%d", ring_cycles) ||
        !$value$plusargs("reg_chains=%h", reg_chains) || !$value$plusargs("reg_cycles=%d", reg_cycles))
      $fatal(1, "ring_chains, ring_cycles, reg_chains and reg_cycles must be given");
`endif

    log = $fopen(log_name, "w");
    if (log == 0)
      $fatal(1, "cannot open %s", log_name);
    $fdisplay(log, "chains %0d", CHAINS);

    fork
      shift(0, core_chains, core_cycles, seed);
      shift(1, ring_chains, ring_cycles, seed + 1);
      shift(2, reg_chains, reg_cycles, seed + 2);
    join

    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end

endmodule
