// Shift-add arctangent: vectoring rotations that drive y to zero, two steps per stage.
module btu_core_cordic
  import btu_core_schedule_pkg::*;
(
  input  logic               clk,
  input  logic signed [18:0] x_in,
  input  logic signed [18:0] y_in,
  input  logic               degenerate,    // eleven edges after x_in
  output logic [19:0]        angle          // turns, twelve edges after x_in
);

  localparam int STAGES = 9;
  localparam int STEPS = 2 * STAGES;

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

  logic signed [22:0] x [STAGES];
  logic signed [22:0] y [STAGES];
  logic [STEPS-1:0]   adds [STAGES+1];       // steps so far that added their arctangent
  logic               half_turn [STAGES+1];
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
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [22:0] x_mid;
    logic signed [22:0] y_mid;
    logic [STEPS-1:0]   adds_next;

    always_comb begin
      adds_next = adds[s];
      adds_next[FIRST] = !y[s][22];
      if (!y[s][22]) begin
        x_mid = x[s] + (y[s] >>> FIRST);
        y_mid = y[s] - (x[s] >>> FIRST);
      end else begin
        x_mid = x[s] - (y[s] >>> FIRST);
        y_mid = y[s] + (x[s] >>> FIRST);
      end
      adds_next[SECOND] = !y_mid[22];
    end

    always_ff @(posedge clk) begin
      adds[s+1] <= adds_next;
      half_turn[s+1] <= half_turn[s];
    end

    // The last stage needs only the direction of its second step.
    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (!y_mid[22]) begin
          x[s+1] <= x_mid + (y_mid >>> SECOND);
          y[s+1] <= y_mid - (x_mid >>> SECOND);
        end else begin
          x[s+1] <= x_mid - (y_mid >>> SECOND);
          y[s+1] <= y_mid + (x_mid >>> SECOND);
        end
      end
    end
  end

  // ANGLE
  // The arctangent sum is split over two cycles: each half of the steps, then the total.
  always_comb begin
    early = BASE ^ {half_turn[STAGES], 19'd0};
    late = '0;
    for (int i = 0; i < STEPS / 2; i++) begin
      if (adds[STAGES][i]) begin
        early = early + (cordic_atan(i) << 1);
      end
      if (adds[STAGES][STEPS/2+i]) begin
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
