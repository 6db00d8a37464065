// Four-state testbench of the bonded-term unit: no control output is unknown after a reset.
`timescale 1ns/1fs

module btu_xcheck_tb;
  import btu_pkg::*;

  localparam real CORE_HALF_NS = 0.5;
  localparam real RING_HALF_NS = 0.45455;
  localparam real REG_HALF_NS = 5.0;
  localparam real CORE_RESET_NS = 30.0;     // 3 clk_reg cycles, longer than 16 clk_core
  localparam real REG_RESET_NS = 80.0;      // 8 clk_reg cycles, longer than 5 clk_core
  localparam real ASYNC_OFFSET_NS = 3.37;   // keeps each reset edge off the clock edges
  localparam int SYNC_EDGES = 3;
  localparam int CLEAR_CYCLES = 128;
  localparam int SETTLE_MARGIN = 8;
  localparam int CHECK_CYCLES = 200;        // clk_reg cycles, so 2000 clk_core cycles
  localparam int ACK_TIMEOUT = 64;          // clk_reg cycles
  localparam real WATCHDOG_NS = 20000.0;
  localparam logic [31:0] ID_VALUE = {16'h4254, ID_VERSION, 8'(LANES)};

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
  logic              frc_ready = 1'b1;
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
  logic              scan_en = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(RING_HALF_NS) clk_ring = !clk_ring;
  always #(REG_HALF_NS) clk_reg = !clk_reg;

  // FAILURE
  string sequence_name = "";
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s at %0.3f ns", sequence_name, message, $realtime);
      $finish;
    end
  endtask

  // KNOWN-VALUE MONITORS
  logic core_checked = 1'b0;
  logic reg_checked = 1'b0;

  always @(posedge clk_core or negedge clk_core) begin
    if (core_checked) begin
      if ($isunknown(term_ready)) fail($sformatf("term_ready is %b", term_ready));
      if ($isunknown(pos_ready)) fail($sformatf("pos_ready is %b", pos_ready));
      if ($isunknown(frc_valid)) fail($sformatf("frc_valid is %b", frc_valid));
      if ($isunknown(frc_last)) fail($sformatf("frc_last is %b", frc_last));
    end
  end

  always @(posedge clk_reg or negedge clk_reg) begin
    if (reg_checked) begin
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end
  end

  always @(clk_core or clk_ring or clk_reg) begin
    if (core_checked && reg_checked && $isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
  end

  // RESETS
  // A domain is checked again only once its reset has passed the synchronizer and, for the core, the accumulator clear.
  task automatic core_reset();
    core_checked = 1'b0;
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    repeat (SYNC_EDGES + CLEAR_CYCLES + SETTLE_MARGIN) @(posedge clk_core);
    core_checked = 1'b1;
  endtask

  task automatic reg_reset();
    reg_checked = 1'b0;
    rst_reg_n = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    repeat (SYNC_EDGES + 1) @(posedge clk_reg);
    reg_checked = 1'b1;
  endtask

  // REGISTER READ
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited;

    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("no reg_ack for address %h", address));
    end
    data = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("reg_ack stuck high for address %h", address));
    end
  endtask

  // CHECK PERIOD
  task automatic check_after_reset();
    logic [31:0] id;
    logic [31:0] status;

    read_register(REG_ID, id);
    if (id !== ID_VALUE) fail($sformatf("ID is %h, expected %h", id, ID_VALUE));
    read_register(REG_STATUS, status);
    repeat (CHECK_CYCLES) @(posedge clk_reg);
    $display("- %s: ID %h, STATUS %h, checked to %0.3f ns", sequence_name, id, status, $realtime);
  endtask

  // SEQUENCES
  initial begin
    sequence_name = "both resets from time zero";
    fork
      core_reset();
      reg_reset();
    join
    check_after_reset();

    sequence_name = "core reset alone";
    #(ASYNC_OFFSET_NS);
    core_reset();
    check_after_reset();

    sequence_name = "register reset alone";
    #(ASYNC_OFFSET_NS);
    reg_reset();
    check_after_reset();

    sequence_name = "both resets again";
    #(ASYNC_OFFSET_NS);
    fork
      core_reset();
      reg_reset();
    join
    check_after_reset();

    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
