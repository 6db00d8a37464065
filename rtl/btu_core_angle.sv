// Angle datapath: reciprocal roots, unit vectors, cosine, projection operands and force shifts.
module btu_core_angle
  import btu_core_schedule_pkg::*;
(
  input  logic                clk,
  input  logic [A_II-1:0]     phase_clk,
  input  logic signed [17:0]  vec [3][3],       // front end: a and b in vectors 0 and 1
  input  logic signed [7:0]   vec_shift [3],
  input  logic [3:0]          term_type,        // depth 1
  input  logic signed [35:0]  product [UNITS],
  output logic signed [17:0]  op_x [A_OPS],
  output logic signed [17:0]  op_y [A_OPS],
  output logic [9:0]          index,            // coordinate depth
  output logic [15:0]         fraction,
  input  logic [31:0]         hermite_energy,   // Hermite unit outputs
  input  logic signed [17:0]  slope_normal,
  input  logic signed [7:0]   slope_shift,
  output logic signed [35:0]  shift_product [A_SHIFT_OPS],
  output logic [5:0]          shift_amount [A_SHIFT_OPS],
  input  logic signed [20:0]  shift_force [SHIFT_UNITS],
  output logic [255:0]        frc,
  output logic [31:0]         energy
);

  localparam int II = A_II;

  // Per side: a (0) and b (1).
  function automatic int op_sq(int side);
    return pick(side, A_OP_SQA0, A_OP_SQB0);
  endfunction

  function automatic int op_yy(int side);
    return pick(side, A_OP_YYA, A_OP_YYB);
  endfunction

  function automatic int op_e(int side);
    return pick(side, A_OP_EA, A_OP_EB);
  endfunction

  function automatic int op_r(int side);
    return pick(side, A_OP_RA, A_OP_RB);
  endfunction

  function automatic int op_u(int side);
    return pick(side, A_OP_UA0, A_OP_UB0);
  endfunction

  function automatic int op_g(int side);
    return pick(side, A_OP_GA0, A_OP_GB0);
  endfunction

  function automatic int op_s(int side);
    return pick(side, A_OP_SI, A_OP_SK);
  endfunction

  function automatic int op_f(int side);
    return pick(side, A_OP_FI0, A_OP_FK0);
  endfunction

  function automatic int s_ms(int side);
    return pick(side, A_S_MSA, A_S_MSB);
  endfunction

  function automatic int d_ms(int side);
    return pick(side, A_D_MSA, A_D_MSB);
  endfunction

  function automatic int d_seed(int side);
    return pick(side, A_D_SEEDA, A_D_SEEDB);
  endfunction

  function automatic int d_step(int side);
    return pick(side, A_D_STEPA, A_D_STEPB);
  endfunction

  function automatic int s_unit(int side);
    return pick(side, A_S_UNITA, A_S_UNITB);
  endfunction

  function automatic int depth_unit(int side);
    return pick(side, A_D_UNITA, A_D_UNITB);
  endfunction

  logic signed [35:0] op_product [A_OPS];
  logic signed [17:0] unit [2][3];
  logic signed [17:0] root [2];
  logic signed [17:0] scale [2];
  logic [5:0]         force_shift [2];
  logic signed [17:0] cosine;
  logic signed [17:0] cross_term [2][3];       // GI (side 0) and GK (side 1)
  logic signed [20:0] force_j [3];
  logic signed [20:0] out_force [6];

  for (genvar k = 0; k < A_OPS; k++) begin : g_product
    assign op_product[k] = product[a_unit(k)];
  end

  // PER SIDE
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [35:0]        square [3];
    logic [16:0]        mantissa;
    logic               root_scale;
    logic [17:0]        seed;
    logic signed [17:0] step;
    logic signed [17:0] seed_yy;
    logic signed [17:0] mantissa_e;
    logic signed [17:0] square_e;
    logic signed [17:0] seed_r;
    logic signed [17:0] step_r;
    logic               scale_unit;

    // SQUARED LENGTH
    for (genvar c = 0; c < 3; c++) begin : g_square
      logic signed [17:0] component;
      logic signed [35:0] square_product;

      btu_core_hold #(.WIDTH(18), .FROM(FRONT_DEPTH), .TO(a_issue(op_sq(s)+c)), .II(II)) u_component (
        .phase_clk (phase_clk),
        .data_in   (vec[s][c]),
        .data_out  (component)
      );

      assign op_x[op_sq(s)+c] = component;
      assign op_y[op_sq(s)+c] = component;

      btu_core_hold #(.WIDTH(36), .FROM(a_issue(op_sq(s)+c) + MUL_LATENCY), .TO(s_ms(s)), .II(II)) u_square (
        .phase_clk (phase_clk),
        .data_in   (op_product[op_sq(s)+c]),
        .data_out  (square_product)
      );

      assign square[c] = square_product[35:0];
    end

    // RECIPROCAL ROOT
    btu_core_seed #(.RECIP(1'b0)) u_seed (
      .clk      (clk),
      .square   (square),
      .mantissa (mantissa),
      .scale    (root_scale),
      .seed     (seed)
    );

    btu_core_hold #(.WIDTH(18), .FROM(d_seed(s)), .TO(a_issue(op_yy(s))), .II(II)) u_seed_yy (
      .phase_clk (phase_clk),
      .data_in   (seed),
      .data_out  (seed_yy)
    );

    assign op_x[op_yy(s)] = seed_yy;
    assign op_y[op_yy(s)] = seed_yy;

    btu_core_hold #(.WIDTH(18), .FROM(d_ms(s)), .TO(a_issue(op_e(s))), .II(II)) u_mantissa_e (
      .phase_clk (phase_clk),
      .data_in   ({1'b0, mantissa}),
      .data_out  (mantissa_e)
    );

    btu_core_hold #(.WIDTH(18), .FROM(a_issue(op_yy(s)) + MUL_LATENCY), .TO(a_issue(op_e(s))), .II(II)) u_square_e (
      .phase_clk (phase_clk),
      .data_in   (op_product[op_yy(s)][33:16]),
      .data_out  (square_e)
    );

    assign op_x[op_e(s)] = mantissa_e;
    assign op_y[op_e(s)] = square_e;

    btu_core_step #(.RECIP(1'b0)) u_step (
      .clk   (clk),
      .error (op_product[op_e(s)]),
      .step  (step)
    );

    btu_core_hold #(.WIDTH(18), .FROM(d_seed(s)), .TO(a_issue(op_r(s))), .II(II)) u_seed_r (
      .phase_clk (phase_clk),
      .data_in   (seed),
      .data_out  (seed_r)
    );

    btu_core_hold #(.WIDTH(18), .FROM(d_step(s)), .TO(a_issue(op_r(s))), .II(II)) u_step_r (
      .phase_clk (phase_clk),
      .data_in   (step),
      .data_out  (step_r)
    );

    assign op_x[op_r(s)] = seed_r;
    assign op_y[op_r(s)] = step_r;
    assign root[s] = op_product[op_r(s)][33:16];

    localparam int ROOT_FROM = a_issue(op_r(s)) + MUL_LATENCY;
    localparam int ROOT_LAST = latest(a_issue(op_u(s)+2), a_issue(op_s(s)), latest(a_issue(op_u(s)), a_issue(op_u(s)+1)));

    logic [17:0] root_tap [hold_stages(ROOT_FROM, ROOT_LAST, II)+1];

    btu_core_chain #(.WIDTH(18), .FROM(ROOT_FROM), .LAST(ROOT_LAST), .II(II)) u_root (
      .phase_clk (phase_clk),
      .data_in   (root[s]),
      .tap       (root_tap)
    );

    // UNIT VECTOR
    btu_core_hold #(.WIDTH(1), .FROM(d_ms(s)), .TO(s_unit(s)), .II(II)) u_scale_unit (
      .phase_clk (phase_clk),
      .data_in   (root_scale),
      .data_out  (scale_unit)
    );

    for (genvar c = 0; c < 3; c++) begin : g_unit
      logic signed [17:0] component;
      logic [18:0]        unit_product;       // product bits 34 to 16

      btu_core_hold #(.WIDTH(18), .FROM(FRONT_DEPTH), .TO(a_issue(op_u(s)+c)), .II(II)) u_component (
        .phase_clk (phase_clk),
        .data_in   (vec[s][c]),
        .data_out  (component)
      );

      assign op_x[op_u(s)+c] = component;
      assign op_y[op_u(s)+c] = root_tap[hold_stages(ROOT_FROM, a_issue(op_u(s)+c), II)];

      btu_core_hold #(.WIDTH(19), .FROM(a_issue(op_u(s)+c) + MUL_LATENCY), .TO(s_unit(s)), .II(II)) u_unit (
        .phase_clk (phase_clk),
        .data_in   (op_product[op_u(s)+c][34:16]),
        .data_out  (unit_product)
      );

      assign unit[s][c] = scale_unit ? unit_product[18:1] : unit_product[17:0];
    end
  end

  // Unit vector readers: the cosine products, the own cross product and the other side's cross term.
  for (genvar s = 0; s < 2; s++) begin : g_unit_chain
    for (genvar c = 0; c < 3; c++) begin : g_component
      localparam int LAST = latest(a_issue(A_OP_CC0+c), a_issue(op_g(s)+c), A_S_GVEC);

      logic [17:0] tap [hold_stages(depth_unit(s), LAST, II)+1];

      btu_core_chain #(.WIDTH(18), .FROM(depth_unit(s)), .LAST(LAST), .II(II)) u_chain (
        .phase_clk (phase_clk),
        .data_in   (unit[s][c]),
        .tap       (tap)
      );
    end
  end

  // COSINE
  logic signed [35:0] cosine_part [3];
  logic [17:0]        cosine_low;         // low 16 bits of the parts and their carries
  logic signed [21:0] cosine_high;
  logic signed [21:0] cosine_sum;

  for (genvar c = 0; c < 3; c++) begin : g_cosine
    assign op_x[A_OP_CC0+c] = g_unit_chain[0].g_component[c].tap[hold_stages(A_D_UNITA, a_issue(A_OP_CC0+c), II)];
    assign op_y[A_OP_CC0+c] = g_unit_chain[1].g_component[c].tap[hold_stages(A_D_UNITB, a_issue(A_OP_CC0+c), II)];

    btu_core_hold #(.WIDTH(36), .FROM(a_issue(A_OP_CC0+c) + MUL_LATENCY), .TO(A_S_COORD), .II(II)) u_part (
      .phase_clk (phase_clk),
      .data_in   (op_product[A_OP_CC0+c]),
      .data_out  (cosine_part[c])
    );
  end

  // The sum of the parts, shifted down by 16, is split at bit 16 over two cycles.
  always_ff @(posedge clk) begin
    cosine_low <= 18'(cosine_part[0][15:0]) + 18'(cosine_part[1][15:0]) + 18'(cosine_part[2][15:0]);
    cosine_high <= 22'(cosine_part[0] >>> 16) + 22'(cosine_part[1] >>> 16) + 22'(cosine_part[2] >>> 16);
  end

  assign cosine_sum = cosine_high + 22'(cosine_low[17:16]);

  always_ff @(posedge clk) begin
    if (cosine_sum[21:16] != {6{cosine_sum[21]}}) begin
      cosine <= cosine_sum[21] ? -18'sd65536 : 18'sd65535;
    end else begin
      cosine <= 18'(cosine_sum);
    end
  end

  // TABLE INDEX
  logic [3:0] type_index;

  btu_core_hold #(.WIDTH(4), .FROM(1), .TO(A_D_COORD), .II(II)) u_type (
    .phase_clk (phase_clk),
    .data_in   (term_type),
    .data_out  (type_index)
  );

  assign index = {type_index, !cosine[16], cosine[15:11]};
  assign fraction = {cosine[10:0], 5'b00000};

  // CROSS TERMS
  for (genvar s = 0; s < 2; s++) begin : g_cross
    for (genvar c = 0; c < 3; c++) begin : g_component
      logic signed [17:0] cosine_g;
      logic signed [17:0] unit_other;
      logic signed [35:0] cross_product;
      logic [17:0]        taken;            // product bits 33 to 16
      logic [9:0]         low;
      logic [8:0]         high;
      logic [8:0]         high_borrow;

      btu_core_hold #(.WIDTH(18), .FROM(A_D_COORD), .TO(a_issue(op_g(s)+c)), .II(II)) u_cosine (
        .phase_clk (phase_clk),
        .data_in   (cosine),
        .data_out  (cosine_g)
      );

      assign op_x[op_g(s)+c] = cosine_g;
      assign op_y[op_g(s)+c] = g_unit_chain[s].g_component[c].tap[hold_stages(depth_unit(s), a_issue(op_g(s)+c), II)];

      btu_core_hold #(.WIDTH(36), .FROM(a_issue(op_g(s)+c) + MUL_LATENCY), .TO(A_S_GVEC), .II(II)) u_product (
        .phase_clk (phase_clk),
        .data_in   (op_product[op_g(s)+c]),
        .data_out  (cross_product)
      );

      assign unit_other = g_unit_chain[1-s].g_component[c].tap[hold_stages(depth_unit(1-s), A_S_GVEC, II)];

      // Carry select at bit 9: both high differences are formed while the low borrow settles.
      assign taken = cross_product[33:16];
      assign low = {1'b0, unit_other[8:0]} - {1'b0, taken[8:0]};
      assign high = unit_other[17:9] - taken[17:9];
      assign high_borrow = unit_other[17:9] + ~taken[17:9];

      always_ff @(posedge clk) begin
        cross_term[s][c] <= {low[9] ? high_borrow : high, low[8:0]};
      end
    end
  end

  // FORCE SHIFTS
  for (genvar s = 0; s < 2; s++) begin : g_shift
    logic signed [7:0] slope_s;
    logic              scale_s;
    logic signed [7:0] vec_s;
    logic signed [8:0] amount;

    btu_core_hold #(.WIDTH(8), .FROM(A_D_WNORM), .TO(A_S_SHIFTS), .II(II)) u_slope (
      .phase_clk (phase_clk),
      .data_in   (slope_shift),
      .data_out  (slope_s)
    );

    btu_core_hold #(.WIDTH(1), .FROM(d_ms(s)), .TO(A_S_SHIFTS), .II(II)) u_scale (
      .phase_clk (phase_clk),
      .data_in   (g_side[s].root_scale),
      .data_out  (scale_s)
    );

    btu_core_hold #(.WIDTH(8), .FROM(FRONT_DEPTH), .TO(A_S_SHIFTS), .II(II)) u_vec (
      .phase_clk (phase_clk),
      .data_in   (vec_shift[s]),
      .data_out  (vec_s)
    );

    assign amount = 9'sd18 + 9'(slope_s) + 9'(scale_s) - 9'(vec_s);

    btu_core_clamp u_clamp (
      .clk    (clk),
      .amount (amount),
      .shift  (force_shift[s])
    );
  end

  // PROJECTION SCALARS
  for (genvar s = 0; s < 2; s++) begin : g_scale
    logic signed [17:0] slope_x;
    logic [17:0]        scale_product;      // product bits 34 to 17

    btu_core_hold #(.WIDTH(18), .FROM(A_D_WNORM), .TO(a_issue(op_s(s))), .II(II)) u_slope (
      .phase_clk (phase_clk),
      .data_in   (slope_normal),
      .data_out  (slope_x)
    );

    assign op_x[op_s(s)] = slope_x;
    assign op_y[op_s(s)] = g_side[s].root_tap[hold_stages(a_issue(op_r(s)) + MUL_LATENCY, a_issue(op_s(s)), II)];

    btu_core_hold #(.WIDTH(18), .FROM(a_issue(op_s(s)) + MUL_LATENCY), .TO(A_S_SCALE), .II(II)) u_product (
      .phase_clk (phase_clk),
      .data_in   (op_product[op_s(s)][34:17]),
      .data_out  (scale_product)
    );

    assign scale[s] = -scale_product;
  end

  // FORCES
  for (genvar s = 0; s < 2; s++) begin : g_force
    localparam int LAST = latest(a_issue(op_f(s)), a_issue(op_f(s)+1), a_issue(op_f(s)+2));
    localparam int SHIFT_LAST = latest(a_shift_issue(3*s), a_shift_issue(3*s+1), a_shift_issue(3*s+2));

    logic [17:0] scale_tap [hold_stages(A_D_SCALE, LAST, II)+1];
    logic [5:0]  shift_tap [hold_stages(A_D_SHIFTS, SHIFT_LAST, II)+1];

    btu_core_chain #(.WIDTH(18), .FROM(A_D_SCALE), .LAST(LAST), .II(II)) u_scale (
      .phase_clk (phase_clk),
      .data_in   (scale[s]),
      .tap       (scale_tap)
    );

    btu_core_chain #(.WIDTH(6), .FROM(A_D_SHIFTS), .LAST(SHIFT_LAST), .II(II)) u_shift (
      .phase_clk (phase_clk),
      .data_in   (force_shift[s]),
      .tap       (shift_tap)
    );

    for (genvar c = 0; c < 3; c++) begin : g_component
      logic signed [17:0] cross_y;

      btu_core_hold #(.WIDTH(18), .FROM(A_D_GVEC), .TO(a_issue(op_f(s)+c)), .II(II)) u_cross (
        .phase_clk (phase_clk),
        .data_in   (cross_term[s][c]),
        .data_out  (cross_y)
      );

      assign op_x[op_f(s)+c] = scale_tap[hold_stages(A_D_SCALE, a_issue(op_f(s)+c), II)];
      assign op_y[op_f(s)+c] = cross_y;
      assign shift_amount[3*s+c] = shift_tap[hold_stages(A_D_SHIFTS, a_shift_issue(3*s+c), II)];

      btu_core_hold #(.WIDTH(36), .FROM(a_issue(op_f(s)+c) + MUL_LATENCY), .TO(a_shift_issue(3*s+c)), .II(II)) u_product (
        .phase_clk (phase_clk),
        .data_in   (op_product[op_f(s)+c][35:0]),
        .data_out  (shift_product[3*s+c])
      );

      btu_core_hold #(.WIDTH(21), .FROM(a_shift_issue(3*s+c) + SHIFT_LATENCY), .TO(A_S_RESULT), .II(II)) u_force (
        .phase_clk (phase_clk),
        .data_in   (shift_force[a_shift_unit(3*s+c)]),
        .data_out  (out_force[3*s+c])
      );
    end
  end

  // RESULT
  logic [31:0] energy_result;

  btu_core_hold #(.WIDTH(32), .FROM(A_D_ENERGY), .TO(A_S_RESULT), .II(II)) u_energy (
    .phase_clk (phase_clk),
    .data_in   (hermite_energy),
    .data_out  (energy_result)
  );

  for (genvar c = 0; c < 3; c++) begin : g_result
    assign force_j[c] = -(out_force[c] + out_force[3+c]);
    assign frc[21*c +: 21] = out_force[c];
    assign frc[64 + 21*c +: 21] = force_j[c];
    assign frc[128 + 21*c +: 21] = out_force[3+c];
    assign frc[192 + 21*c +: 21] = '0;
  end

  assign frc[63] = 1'b0;
  assign frc[127] = 1'b0;
  assign frc[191] = 1'b0;
  assign frc[255] = 1'b0;
  assign energy = energy_result;

endmodule
