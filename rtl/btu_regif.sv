// Register port front end on clk_reg, with the request crossing to the core domain.
module btu_regif
  import btu_pkg::*;
(
  input  logic         clk,               // clk_reg
  input  logic         rst_n,             // synchronous, register domain
  input  logic         core_run,          // rst_core_n synchronized to clk_reg

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // core-domain access, four-phase across the clocks
  output logic         xreq,              // level, register output
  input  logic         xack,              // level from the core, not synchronized
  output logic         xreq_we,           // held while xreq is high
  output logic [15:0]  xreq_addr,
  output logic [31:0]  xreq_wdata,
  output logic [127:0] xreq_entry,        // TBL_DATA0 to TBL_DATA3, held while xreq is high
  input  logic [31:0]  xack_rdata,        // held by the core while xack is high

  // restart handshake with the core
  input  logic         core_up,           // level from the core, not synchronized
  output logic         front_go           // register output
);

  // ADDRESS DECODE
  logic table_word;
  logic core_access;

  assign table_word = reg_addr[15:2] == REG_TBL_DATA0[15:2];
  assign core_access = reg_addr == REG_STATUS
                    || reg_addr == REG_CONTROL
                    || reg_addr == REG_TBL_COMMIT
                    || reg_addr[15:5] == REG_ENERGY_BASE[15:5];

  // ACKNOWLEDGE CROSSING
  logic xack_sync;

  btu_sync u_xack_sync (
    .clk      (clk),
    .async_in (xack),
    .sync_out (xack_sync)
  );

  // HANDSHAKE
  // An acknowledge is taken only while the core is seen out of reset. One that the core raised before its reset
  // acted can still arrive in the first edges of the reset, ahead of core_run, and is answered with its old
  // result. A drain so answered would be lost in the reset, so it is owed and sent again once the core runs.
  logic accept;                           // access sampled, not yet performed or sent
  logic answer;                           // register-domain access performed
  logic replay;                           // the request in flight is an owed drain
  logic drain_owed;
  logic [1:0] watch;                      // edges left to see a reset after a drain's acknowledge
  logic idle;
  logic start;
  logic perform;
  logic raise;
  logic resend;
  logic answered;
  logic drain_answered;
  logic release_ack;

  assign idle = !(accept || answer || xreq || reg_ack);
  assign start = idle && reg_req;
  assign perform = accept && !core_access;

  // A new request waits for the acknowledge of the previous one to fall, so it can never take an old acknowledge.
  assign resend = drain_owed && core_run && !xreq && !xack_sync;
  assign raise = accept && core_access && !xack_sync && !xreq && !drain_owed && watch == 2'd0 && !resend;
  assign answered = xreq && xack_sync && core_run;
  assign drain_answered = answered && xreq_we && xreq_addr == REG_CONTROL && xreq_wdata[0];
  assign release_ack = reg_ack && !reg_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      answer <= 1'b0;
      xreq <= 1'b0;
      replay <= 1'b0;
      drain_owed <= 1'b0;
      watch <= 2'd0;
      reg_ack <= 1'b0;
    end else begin
      accept <= start || (accept && !perform && !raise);
      answer <= perform;
      xreq <= raise || resend || (xreq && !answered);
      replay <= resend || (replay && !answered);
      drain_owed <= (drain_owed && !resend) || (watch != 2'd0 && !core_run);
      if (drain_answered) begin
        watch <= 2'd3;
      end else if (watch != 2'd0) begin
        watch <= watch - 2'd1;
      end
      reg_ack <= answer || (answered && !replay) || (reg_ack && !release_ack);
    end
  end

  // RESTART
  // The core opens its term and position ports after a core reset only once front_go, raised here, answers its
  // core_up. front_go waits for the synchronized core_up and core_run and for the owed drain to be sent and
  // answered, so that the drain starts before the core can take a term, at any ratio of the clocks. It falls
  // when core_up falls in a core reset.
  logic core_up_sync;

  btu_sync u_core_up_sync (
    .clk      (clk),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_go <= 1'b0;
    end else begin
      front_go <= core_up_sync && core_run && !drain_owed && !replay;
    end
  end

  // TABLE ENTRY STAGING
  logic [31:0] table_data [4];

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (!rst_n) begin
        table_data[word] <= '0;
      end else if (perform && reg_we && table_word && reg_addr[1:0] == word[1:0]) begin
        table_data[word] <= reg_wdata;
      end
    end
  end

  // READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (reg_addr == REG_ID) begin
      local_rdata = {16'h4254, ID_VERSION, 8'(LANES)};
    end else if (table_word) begin
      local_rdata = table_data[reg_addr[1:0]];
    end
  end

  // The core's read data is held while xack is high, so it is taken on the edge that sees the synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (answered && !replay) begin
      reg_rdata <= xack_rdata;
    end else if (perform) begin
      reg_rdata <= local_rdata;
    end
  end

  // HELD REQUEST
  // No reset: these change only when a request is raised, so a core still copying an old request never sees them move.
  always_ff @(posedge clk) begin
    if (raise) begin
      xreq_we <= reg_we;
      xreq_addr <= reg_addr;
      xreq_wdata <= reg_wdata;
      xreq_entry <= {table_data[3], table_data[2], table_data[1], table_data[0]};
    end else if (resend) begin
      xreq_we <= 1'b1;
      xreq_addr <= REG_CONTROL;
      xreq_wdata <= 32'h1;
    end
  end

endmodule
