// Shift-add arctangent: vectoring rotations that drive y to zero, one step per stage.
module btu_core_cordic
  import btu_core_schedule_pkg::*;
(
  input  logic               clk,
  input  logic signed [18:0] x_in,
  input  logic signed [18:0] y_in,
  input  logic               degenerate,    // twenty edges after x_in
  output logic [19:0]        angle          // turns, twenty-one edges after x_in
);

  localparam int STEPS = 18;

  // Every step adds or subtracts its arctangent; subtracting all of them up front leaves
  // twice the arctangent of each step that adds.
  function automatic logic [19:0] all_steps_negated();
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < STEPS; i++) begin
      total = total - cordic_atan(i);
    end
    return total;
  endfunction

  localparam logic [19:0] BASE = all_steps_negated();

  logic signed [22:0] x [STEPS-1];
  logic signed [22:0] y [STEPS];
  logic [STEPS-1:0]   adds [STEPS+1];        // steps so far that added their arctangent
  logic               half_turn [STEPS+1];
  logic signed [22:0] x_guard;
  logic signed [22:0] y_guard;
  logic [19:0]        early;
  logic [19:0]        late;
  logic [19:0]        early_q;
  logic [19:0]        late_q;

  // HALF-TURN PRE-ROTATION
  assign x_guard = 23'(x_in) <<< 2;
  assign y_guard = 23'(y_in) <<< 2;

  always_ff @(posedge clk) begin
    x[0] <= x_guard < 0 ? -x_guard : x_guard;
    y[0] <= x_guard < 0 ? -y_guard : y_guard;
    half_turn[0] <= x_guard < 0;
    adds[0] <= '0;
  end

  // ROTATIONS
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic [STEPS-1:0] adds_next;

    always_comb begin
      adds_next = adds[i];
      adds_next[i] = !y[i][22];
    end

    always_ff @(posedge clk) begin
      adds[i+1] <= adds_next;
      half_turn[i+1] <= half_turn[i];
    end

    // The last step needs only its direction, and the one before it only its y.
    if (i < STEPS - 1) begin : g_y
      always_ff @(posedge clk) begin
        if (!y[i][22]) begin
          y[i+1] <= y[i] - (x[i] >>> i);
        end else begin
          y[i+1] <= y[i] + (x[i] >>> i);
        end
      end
    end

    if (i < STEPS - 2) begin : g_x
      always_ff @(posedge clk) begin
        if (!y[i][22]) begin
          x[i+1] <= x[i] + (y[i] >>> i);
        end else begin
          x[i+1] <= x[i] - (y[i] >>> i);
        end
      end
    end
  end

  // ANGLE
  // The arctangent sum is split over two cycles: each half of the steps, then the total.
  always_comb begin
    early = BASE ^ {half_turn[STEPS], 19'd0};
    late = '0;
    for (int i = 0; i < STEPS / 2; i++) begin
      if (adds[STEPS][i]) begin
        early = early + (cordic_atan(i) << 1);
      end
      if (adds[STEPS][STEPS/2+i]) begin
        late = late + (cordic_atan(STEPS/2+i) << 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    early_q <= early;
    late_q <= late;
  end

  always_ff @(posedge clk) begin
    angle <= degenerate ? '0 : early_q + late_q;
  end

endmodule
