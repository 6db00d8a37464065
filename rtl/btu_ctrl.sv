// Unit control: accumulator clear after reset, batch state, idle detection and port enables.
module btu_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // activity
  input  logic       term_accept,
  input  logic       stream_idle,
  input  logic       results_empty,
  input  logic       scatter_busy,
  input  logic       banks_busy,

  // requests
  input  logic       drain_start,
  input  logic       drain_busy,
  input  logic       drain_done,
  input  logic       table_busy,

  // state
  output logic       clearing,
  output logic [6:0] clear_row,
  output logic       batch_open,
  output logic       unit_quiet,
  output logic       unit_idle,

  // restart handshake with the register front end
  output logic       core_up,          // register output, to the front end's synchronizer
  input  logic       front_go,         // the front end's release, synchronized to clk

  // port enables of the streamer
  output logic       term_enable,
  output logic       pos_enable
);

  // ACCUMULATOR CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127)
        clearing <= 1'b0;
    end
  end

  // BATCH
  always_ff @(posedge clk) begin
    if (!rst_n)
      batch_open <= 1'b0;
    else if (term_accept)
      batch_open <= 1'b1;
    else if (drain_done)
      batch_open <= 1'b0;
  end

  // IDLE
  // The unit counts as quiet after three cycles in a row with nothing in flight and no term
  // accepted. This covers a streamer whose term_ready or stream_idle is registered, so a term
  // accepted just as term_enable falls is still seen before a drain or table commit starts.
  logic       empty;
  logic [1:0] quiet_count;

  assign empty = stream_idle && results_empty && !scatter_busy && !banks_busy && !term_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count <= 2'd0;
    else if (!empty)
      quiet_count <= 2'd0;
    else if (quiet_count != 2'd3)
      quiet_count <= quiet_count + 2'd1;
  end

  assign unit_quiet = quiet_count == 2'd3 && !clearing;
  assign unit_idle = unit_quiet && !drain_busy;

  // RESTART
  // After a core reset the ports stay shut until the register front end has seen the reset end and has sent
  // the drain that it may owe from across the reset (btu_regif). core_up rises only once front_go is seen low,
  // so that a release still high from before the reset is never taken, and the ports open once front_go is
  // seen high again. At the rated clocks this ends within the clear.
  logic opened;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      opened <= 1'b0;
    end else begin
      if (!front_go)
        core_up <= 1'b1;
      if (core_up && front_go)
        opened <= 1'b1;
    end
  end

  // PORT ENABLES
  assign term_enable = rst_n && opened && !clearing && !drain_start && !drain_busy && !table_busy;
  assign pos_enable = rst_n && opened && !clearing && !batch_open;

endmodule
