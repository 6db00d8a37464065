// Core side of the register port: status, control, energy sums and the table commit.
module btu_host
  import btu_pkg::*;
(
  input  logic         clk,               // clk_core
  input  logic         rst_n,             // synchronous, core domain
  input  logic         scan_en,

  // core-domain access from the register front end
  input  logic         xreq,              // not synchronized
  output logic         xack,              // register output
  input  logic         xreq_we,
  input  logic [15:0]  xreq_addr,
  input  logic [31:0]  xreq_wdata,
  input  logic [127:0] xreq_entry,
  output logic [31:0]  xack_rdata,

  // unit state
  input  logic         unit_idle,         // every accepted term retired and accumulated, no drain
  input  logic         drain_busy,
  input  logic         clearing,
  input  logic         batch_open,
  output logic         drain_start,       // pulse
  output logic         table_busy,        // a commit has arrived and is not finished

  // energies of retired results
  input  logic         energy_valid,
  input  logic [3:0]   energy_type,
  input  logic [31:0]  energy_value,

  // table broadcast, one beat per cycle to all partitions
  output logic         tbl_valid,
  output logic [10:0]  tbl_addr,
  output logic [63:0]  tbl_data,
  input  logic [PARTS-1:0] tbl_done       // registered by the caller
);

  // REQUEST CROSSING
  logic xreq_sync;

  btu_sync u_xreq_sync (
    .clk      (clk),
    .async_in (xreq),
    .sync_out (xreq_sync)
  );

  typedef enum logic [2:0] {
    IDLE,
    PERFORM,
    WAIT_IDLE,
    SEND,
    WAIT_DONE,
    ANSWER
  } state_t;

  state_t state;
  logic   arrive;

  assign arrive = state == IDLE && xreq_sync;

  // ACCESS COPY
  // Taken from the held request on arrival, so a commit can finish after the front end has let the request go.
  logic          copy_clk;
  logic          access_we;
  logic          access_energy;           // address bit 8
  logic [4:0]    access_offset;           // address bits 4:0
  logic [9:0]    access_wdata;
  logic [127:0]  access_entry;

  btu_icg u_copy_icg (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_we <= xreq_we;
    access_energy <= xreq_addr[8];
    access_offset <= xreq_addr[4:0];
    access_wdata <= xreq_wdata[9:0];
    access_entry <= xreq_entry;
  end

  // ACCESS DECODE
  // The front end sends only STATUS, CONTROL, TBL_COMMIT and ENERGY addresses, and these bits tell them apart.
  logic energy_access;
  logic commit_access;
  logic control_access;
  logic status_access;
  logic performing;
  logic commit_start;
  logic energy_clear;
  logic snapshot_load;

  assign energy_access = access_energy;
  assign commit_access = !access_energy && access_offset[4];
  assign control_access = !access_energy && !access_offset[4] && access_offset[1];
  assign status_access = !access_energy && !access_offset[4] && access_offset[0];

  assign performing = state == PERFORM;
  assign commit_start = performing && commit_access && access_we;
  assign energy_clear = performing && control_access && access_we && access_wdata[1];
  assign snapshot_load = performing && energy_access && !access_offset[0] && !access_we;

  // ENERGY SUMS
  logic [31:0] energy_low;
  logic [15:0] snapshot_high;

  btu_host_energy u_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .energy_valid  (energy_valid),
    .energy_type   (energy_type),
    .energy_value  (energy_value),
    .clear         (energy_clear),
    .snapshot_load (snapshot_load),
    .read_type     (access_offset[4:1]),
    .read_low      (energy_low),
    .snapshot_high (snapshot_high)
  );

  // READ DATA
  logic [31:0] read_data;
  logic        rdata_clk;

  always_comb begin
    read_data = '0;
    if (energy_access && access_offset[0]) begin
      read_data = {{16{snapshot_high[15]}}, snapshot_high};
    end else if (energy_access) begin
      read_data = energy_low;
    end else if (status_access) begin
      read_data = {28'b0, batch_open, clearing, drain_busy, unit_idle};
    end
  end

  // No reset: the front end may still be taking the value of an acknowledge given just before a core reset.
  btu_icg u_rdata_icg (
    .clk         (clk),
    .enable      (performing),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    xack_rdata <= read_data;
  end

  // SEQUENCE
  // A request whose synchronized level fell after arrival is never acknowledged, even if the level rises again
  // for the next request before the commit finishes.
  logic                 dropped;
  logic [PARTS-1:0]     done_seen;
  logic                 all_done;
  logic                 answer_now;

  assign all_done = &(done_seen | tbl_done);
  assign answer_now = xreq_sync && !dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
      table_busy <= 1'b0;
      tbl_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      dropped <= state != IDLE && (dropped || !xreq_sync);
      unique case (state)
        IDLE: begin
          if (xreq_sync) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (commit_start) begin
            table_busy <= 1'b1;
            state <= WAIT_IDLE;
          end else if (answer_now) begin
            xack <= 1'b1;
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end
        WAIT_IDLE: begin
          if (!xreq_sync) begin
            table_busy <= 1'b0;
            state <= IDLE;
          end else if (unit_idle) begin
            tbl_valid <= 1'b1;
            state <= SEND;
          end
        end
        SEND: begin
          if (tbl_addr[0]) begin
            tbl_valid <= 1'b0;
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (all_done) begin
            table_busy <= 1'b0;
            if (answer_now) begin
              xack <= 1'b1;
              state <= ANSWER;
            end else begin
              state <= IDLE;
            end
          end
        end
        ANSWER: begin
          if (!xreq_sync) begin
            xack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // TABLE BEATS
  logic send_half;

  always_ff @(posedge clk) begin
    if (state == WAIT_IDLE) begin
      send_half <= 1'b0;
      done_seen <= '0;
    end else begin
      send_half <= state == SEND;
      done_seen <= done_seen | tbl_done;
    end
  end

  assign tbl_addr = {access_wdata, send_half};
  assign tbl_data = send_half ? access_entry[127:64] : access_entry[63:0];

  // DRAIN REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= performing && control_access && access_we && access_wdata[0];
    end
  end

endmodule
