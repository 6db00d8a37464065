// Dihedral datapath: cross products, reciprocals, arctangent operands, projection scalars and force shifts.
module btu_core_dihedral
  import btu_core_schedule_pkg::*;
(
  input  logic                clk,
  input  logic [D_II-1:0]     phase_clk,
  input  logic [D_II-1:0]     phase,            // one-hot, phase_clk's enables without the in-flight term
  input  logic signed [17:0]  vec [3][3],       // front end: b1, b2, b3
  input  logic signed [7:0]   vec_shift [3],
  input  logic [2:0]          vec_low [3][3],   // front end: bits dropped by the normalization
  input  logic [3:0]          term_type,        // depth 1
  input  logic signed [35:0]  product [UNITS],
  output logic signed [17:0]  op_x [D_OPS],
  output logic signed [17:0]  op_y [D_OPS],
  output logic [9:0]          index,            // coordinate depth
  output logic [15:0]         fraction,
  input  logic [31:0]         hermite_energy,   // Hermite unit outputs
  input  logic signed [17:0]  slope_normal,
  input  logic signed [7:0]   slope_shift,
  output logic signed [35:0]  shift_product [D_SHIFT_OPS],
  output logic [5:0]          shift_amount [D_SHIFT_OPS],
  input  logic signed [20:0]  shift_force [SHIFT_UNITS],
  output logic [255:0]        frc,
  output logic [31:0]         energy
);

  localparam int II = D_II;

  function automatic int cross_x(int item);
    return pick(item, 1, 2, 2, 0, 0, 1);
  endfunction

  function automatic int cross_y(int item);
    return pick(item, 2, 1, 0, 2, 1, 0);
  endfunction

  function automatic int op_cross(int side);
    return pick(side, D_OP_MX0, D_OP_NX0);
  endfunction

  function automatic int op_bond(int side);
    return pick(side, D_OP_DAB0, D_OP_DCB0);
  endfunction

  function automatic int op_square(int side);
    return pick(side, D_OP_DMM0, D_OP_DNN0);
  endfunction

  function automatic int op_e(int side);
    return pick(side, D_OP_EM, D_OP_EN);
  endfunction

  function automatic int op_r(int side);
    return pick(side, D_OP_IM, D_OP_IN);
  endfunction

  function automatic int s_ms(int side);
    return pick(side, D_S_MSM, D_S_MSN);
  endfunction

  function automatic int d_ms(int side);
    return pick(side, D_D_MSM, D_D_MSN);
  endfunction

  function automatic int d_seed(int side);
    return pick(side, D_D_SEEDM, D_D_SEEDN);
  endfunction

  function automatic int d_step(int side);
    return pick(side, D_D_STEPM, D_D_STEPN);
  endfunction

  function automatic int op_weight(int side);
    return pick(side, D_OP_GP12, D_OP_GP32);
  endfunction

  function automatic int op_end(int side);
    return pick(side, D_OP_S1, D_OP_S4);
  endfunction

  function automatic int op_middle(int side);
    return pick(side, D_OP_SP, D_OP_SQ);
  endfunction

  function automatic int d_recip(int side);
    return pick(side, D_D_IM, D_D_IN);
  endfunction

  function automatic int op_force(int item);
    return pick(item, D_OP_O10, D_OP_O40, D_OP_OP0, D_OP_OQ0);
  endfunction

  logic signed [35:0] op_product [D_OPS];

  for (genvar k = 0; k < D_OPS; k++) begin : g_product
    assign op_product[k] = product[d_unit(k)];
  end

  // CROSS PRODUCTS
  // m = b1 x b2 (side 0) and n = b2 x b3 (side 1).

  logic signed [36:0] cross_value [2][3];
  logic signed [17:0] cross_normal [2][3];
  logic signed [7:0]  cross_shift [2];
  logic [1:0]         cross_zero;
  logic               degenerate;

  for (genvar s = 0; s < 2; s++) begin : g_cross
    localparam int OP_CROSS = op_cross(s);

    logic signed [36:0] value [3];
    logic signed [17:0] normal [3];

    for (genvar j = 0; j < 6; j++) begin : g_op
      localparam int CROSS_LEFT = cross_x(j);     // component of the left vector
      localparam int CROSS_RIGHT = cross_y(j);    // component of the right vector

      btu_core_issue #(.X_FROM(FRONT_DEPTH), .Y_FROM(FRONT_DEPTH), .AT(d_issue(OP_CROSS+j)), .II(II)) u_issue (
        .phase_clk (phase_clk),
        .x_in      (vec[s][CROSS_LEFT]),
        .y_in      (vec[s+1][CROSS_RIGHT]),
        .x         (op_x[OP_CROSS+j]),
        .y         (op_y[OP_CROSS+j])
      );
    end

    for (genvar c = 0; c < 3; c++) begin : g_component
      logic signed [35:0] left;
      logic signed [35:0] right;

      btu_core_hold #(.WIDTH(36), .FROM(d_issue(OP_CROSS+2*c) + MUL_LATENCY), .TO(D_S_CROSS), .II(II)) u_left (
        .phase_clk (phase_clk),
        .data_in   (op_product[OP_CROSS+2*c]),
        .data_out  (left)
      );

      btu_core_hold #(.WIDTH(36), .FROM(d_issue(OP_CROSS+2*c+1) + MUL_LATENCY), .TO(D_S_CROSS), .II(II)) u_right (
        .phase_clk (phase_clk),
        .data_in   (op_product[OP_CROSS+2*c+1]),
        .data_out  (right)
      );

      always_ff @(posedge clk) begin
        value[c] <= 37'(left) - 37'(right);
      end

      assign cross_value[s][c] = value[c];
      assign cross_normal[s][c] = normal[c];
    end

    btu_core_norm #(
      .WIDTH_IN  (37),
      .WIDTH_OUT (18),
      .COUNT     (3)
    ) u_norm (
      .clk    (clk),
      .value  (value),
      .normal (normal),
      .shift  (cross_shift[s])
    );
  end

  // A zero m or n (normalized operands) is degenerate.
  assign cross_zero[0] = cross_value[0][0] == '0 && cross_value[0][1] == '0 && cross_value[0][2] == '0;
  assign cross_zero[1] = cross_value[1][0] == '0 && cross_value[1][1] == '0 && cross_value[1][2] == '0;

  // EXACT COLLINEARITY
  // Collinear beads or a zero vector make b1 x b2 or b2 x b3 zero on the differences themselves, but a vector
  // shifted right by r keeps only B = b >> r, so m = B1 x B2 of such a term need not be zero. With the dropped
  // bits L = b - B * 2^r (zero for a left shift, which is exact), each component of a cross product is
  //   E1 x E2 = 2^(r1+r2) (B1 x B2) + K,   K = 2^r1 (B1 x L2) + 2^r2 (L1 x B2) + L1 x L2,
  // where Ev = b for a right shift and B for a left one, so E1 x E2 is zero exactly when b1 x b2 is, that is when
  // K is a multiple of 2^(r1+r2) and M + K / 2^(r1+r2) = 0. One datapath makes that quotient for the six
  // components in turn, m then n, one a cycle from FRONT_DEPTH on, in two stages. |K| < 2^26.
  localparam int EXACT_STEPS = 6;

  if (FRONT_DEPTH + EXACT_STEPS + 1 > D_S_CROSS + 1 || D_S_CROSS + 1 > FRONT_DEPTH + 1 + II) begin : g_exact_depth
    $error("btu_core_dihedral: the collinearity terms are not all held at the cross products' depth");
  end

  // Three shifted copies, since a multiply would be built at the width of its sum.
  function automatic logic signed [20:0] times_low(input logic signed [17:0] value, input logic [2:0] low);
    logic signed [20:0] wide;
    wide = 21'(value);
    return (low[0] ? wide : 21'sd0) + (low[1] ? wide <<< 1 : 21'sd0) + (low[2] ? wide <<< 2 : 21'sd0);
  endfunction

  logic [1:0]         exact_zero;
  logic [1:0]         right_shift [3];
  logic signed [17:0] held_vec [3][3];
  logic [2:0]         held_low [3][3];
  logic [1:0]         held_shift [3];

  for (genvar v = 0; v < 3; v++) begin : g_exact_hold
    assign right_shift[v] = vec_shift[v] < 0 ? 2'(-vec_shift[v]) : 2'd0;

    btu_core_hold #(.WIDTH(3 * 18 + 3 * 3 + 2), .FROM(FRONT_DEPTH), .TO(FRONT_DEPTH + EXACT_STEPS - 1), .II(II)) u_hold (
      .phase_clk (phase_clk),
      .data_in   ({vec[v][2], vec[v][1], vec[v][0], vec_low[v][2], vec_low[v][1], vec_low[v][0], right_shift[v]}),
      .data_out  ({held_vec[v][2], held_vec[v][1], held_vec[v][0], held_low[v][2], held_low[v][1], held_low[v][0],
                   held_shift[v]})
    );
  end

  // Step operands: step 0 takes the front end's outputs, the later steps their held copies.
  logic signed [17:0] left_i, left_j, right_i, right_j;
  logic [2:0]         left_low_i, left_low_j, right_low_i, right_low_j;
  logic [1:0]         left_shift, right_shift_step;

  always_comb begin
    left_i = '0;
    left_j = '0;
    right_i = '0;
    right_j = '0;
    left_low_i = '0;
    left_low_j = '0;
    right_low_i = '0;
    right_low_j = '0;
    left_shift = '0;
    right_shift_step = '0;
    for (int k = 0; k < EXACT_STEPS; k++) begin
      if (phase[(FRONT_DEPTH + k) % II]) begin
        left_i = left_i | (k == 0 ? vec[k / 3][(k + 1) % 3] : held_vec[k / 3][(k + 1) % 3]);
        left_j = left_j | (k == 0 ? vec[k / 3][(k + 2) % 3] : held_vec[k / 3][(k + 2) % 3]);
        right_i = right_i | (k == 0 ? vec[k / 3 + 1][(k + 1) % 3] : held_vec[k / 3 + 1][(k + 1) % 3]);
        right_j = right_j | (k == 0 ? vec[k / 3 + 1][(k + 2) % 3] : held_vec[k / 3 + 1][(k + 2) % 3]);
        left_low_i = left_low_i | (k == 0 ? vec_low[k / 3][(k + 1) % 3] : held_low[k / 3][(k + 1) % 3]);
        left_low_j = left_low_j | (k == 0 ? vec_low[k / 3][(k + 2) % 3] : held_low[k / 3][(k + 2) % 3]);
        right_low_i = right_low_i | (k == 0 ? vec_low[k / 3 + 1][(k + 1) % 3] : held_low[k / 3 + 1][(k + 1) % 3]);
        right_low_j = right_low_j | (k == 0 ? vec_low[k / 3 + 1][(k + 2) % 3] : held_low[k / 3 + 1][(k + 2) % 3]);
        left_shift = left_shift | (k == 0 ? right_shift[k / 3] : held_shift[k / 3]);
        right_shift_step = right_shift_step | (k == 0 ? right_shift[k / 3 + 1] : held_shift[k / 3 + 1]);
      end
    end
  end

  // Small products
  logic signed [21:0] term_p;                // B1 x L2
  logic signed [21:0] term_q;                // L1 x B2
  logic signed [6:0]  term_r;                // L1 x L2
  logic signed [21:0] term_p_q, term_q_q;
  logic signed [6:0]  term_r_q;
  logic [1:0]         left_shift_q, right_shift_q;

  assign term_p = 22'(times_low(left_i, right_low_j)) - 22'(times_low(left_j, right_low_i));
  assign term_q = 22'(times_low(right_j, left_low_i)) - 22'(times_low(right_i, left_low_j));
  assign term_r = 7'(6'(left_low_i) * 6'(right_low_j)) - 7'(6'(left_low_j) * 6'(right_low_i));

  always_ff @(posedge clk) begin
    term_p_q <= term_p;
    term_q_q <= term_q;
    term_r_q <= term_r;
    left_shift_q <= left_shift;
    right_shift_q <= right_shift_step;
  end

  // K of the step's component, its quotient, and whether the quotient can match: K a multiple of 2^(r1+r2) and
  // the quotient within 21 bits
  logic signed [26:0] k_sum;
  logic [2:0]         k_shift;
  logic signed [26:0] k_quotient;
  logic               k_candidate;

  assign k_shift = 3'(left_shift_q) + 3'(right_shift_q);
  assign k_sum = (27'(term_p_q) <<< left_shift_q) + (27'(term_q_q) <<< right_shift_q) + 27'(term_r_q);
  assign k_quotient = k_sum >>> k_shift;
  assign k_candidate = (k_sum & ~(27'h7ffffff << k_shift)) == '0
                    && (k_quotient[26:20] == '0 || k_quotient[26:20] == '1);

  // One register a component, loaded in its step's second stage, and compared beside cross_zero without a carry
  // chain. A collinear term has |M| < 2^20. With M and the quotient both within 21 bits their sum is zero
  // exactly when it is zero modulo 2^22, which holds when a ^ b equals (a | b) << 1.
  for (genvar s = 0; s < 2; s++) begin : g_exact
    logic [2:0] component_zero;

    for (genvar c = 0; c < 3; c++) begin : g_component
      logic [21:0] quotient;
      logic        candidate;
      logic        narrow;
      logic [21:0] product;

      always_ff @(posedge phase_clk[(FRONT_DEPTH + 1 + 3 * s + c) % II]) begin
        quotient <= k_quotient[21:0];
        candidate <= k_candidate;
      end

      assign narrow = cross_value[s][c][36:20] == '0 || cross_value[s][c][36:20] == '1;
      assign product = cross_value[s][c][21:0];
      assign component_zero[c] = candidate && narrow && (product ^ quotient) == ((product | quotient) << 1);
    end

    assign exact_zero[s] = &component_zero;
  end

  always_ff @(posedge clk) begin
    degenerate <= cross_zero != 2'b00 || exact_zero != 2'b00;
  end

  // MIDDLE BOND
  logic [35:0]        middle_square [3];
  logic [16:0]        middle_mantissa;
  logic               middle_scale;
  logic [17:0]        middle_seed;
  logic signed [17:0] middle_step;
  logic signed [17:0] middle_root;

  for (genvar c = 0; c < 3; c++) begin : g_middle
    logic signed [17:0] component;
    logic signed [35:0] square_product;

    btu_core_hold #(.WIDTH(18), .FROM(FRONT_DEPTH), .TO(d_issue(D_OP_DBB0+c)), .II(II)) u_component (
      .phase_clk (phase_clk),
      .data_in   (vec[1][c]),
      .data_out  (component)
    );

    assign op_x[D_OP_DBB0+c] = component;
    assign op_y[D_OP_DBB0+c] = component;

    btu_core_hold #(.WIDTH(36), .FROM(d_issue(D_OP_DBB0+c) + MUL_LATENCY), .TO(D_S_MS2), .II(II)) u_square (
      .phase_clk (phase_clk),
      .data_in   (op_product[D_OP_DBB0+c]),
      .data_out  (square_product)
    );

    assign middle_square[c] = square_product[35:0];
  end

  btu_core_seed #(.RECIP(1'b0)) u_middle_seed (
    .clk      (clk),
    .square   (middle_square),
    .mantissa (middle_mantissa),
    .scale    (middle_scale),
    .seed     (middle_seed)
  );

  btu_core_issue #(.X_FROM(D_D_SEED2), .Y_FROM(D_D_SEED2), .AT(d_issue(D_OP_YY2)), .II(II)) u_issue_yy2 (
    .phase_clk (phase_clk),
    .x_in      (middle_seed),
    .y_in      (middle_seed),
    .x         (op_x[D_OP_YY2]),
    .y         (op_y[D_OP_YY2])
  );

  btu_core_issue #(.X_FROM(D_D_MS2), .Y_FROM(D_D_YY2), .AT(d_issue(D_OP_E2)), .II(II)) u_issue_e2 (
    .phase_clk (phase_clk),
    .x_in      ({1'b0, middle_mantissa}),
    .y_in      (op_product[D_OP_YY2][33:16]),
    .x         (op_x[D_OP_E2]),
    .y         (op_y[D_OP_E2])
  );

  btu_core_step #(.RECIP(1'b0)) u_middle_step (
    .clk   (clk),
    .error (op_product[D_OP_E2]),
    .step  (middle_step)
  );

  btu_core_issue #(.X_FROM(D_D_SEED2), .Y_FROM(D_D_STEP2), .AT(d_issue(D_OP_R2)), .II(II)) u_issue_r2 (
    .phase_clk (phase_clk),
    .x_in      (middle_seed),
    .y_in      (middle_step),
    .x         (op_x[D_OP_R2]),
    .y         (op_y[D_OP_R2])
  );

  assign middle_root = op_product[D_OP_R2][33:16];

  // BOND DOT PRODUCTS
  // b1.b2 (side 0) and b3.b2 (side 1) weight the middle-bead forces.

  logic signed [17:0] bond_normal [2];
  logic signed [7:0]  bond_shift [2];

  for (genvar s = 0; s < 2; s++) begin : g_bond
    localparam int OP_BOND = op_bond(s);

    logic signed [35:0] part [3];
    logic [19:0]        low;            // low 18 bits of the parts and their carries
    logic [18:0]        high;
    logic signed [36:0] dot [1];
    logic signed [17:0] normal [1];

    for (genvar c = 0; c < 3; c++) begin : g_component
      btu_core_issue #(.X_FROM(FRONT_DEPTH), .Y_FROM(FRONT_DEPTH), .AT(d_issue(OP_BOND+c)), .II(II)) u_issue (
        .phase_clk (phase_clk),
        .x_in      (vec[2*s][c]),
        .y_in      (vec[1][c]),
        .x         (op_x[OP_BOND+c]),
        .y         (op_y[OP_BOND+c])
      );

      btu_core_hold #(.WIDTH(36), .FROM(d_issue(OP_BOND+c) + MUL_LATENCY), .TO(D_S_DOTS), .II(II)) u_part (
        .phase_clk (phase_clk),
        .data_in   (op_product[OP_BOND+c]),
        .data_out  (part[c])
      );
    end

    // The sum is split at bit 18. Both halves are added in the first cycle and the low carry in the second.
    always_ff @(posedge clk) begin
      low <= 20'(part[0][17:0]) + 20'(part[1][17:0]) + 20'(part[2][17:0]);
      high <= 19'(part[0] >>> 18) + 19'(part[1] >>> 18) + 19'(part[2] >>> 18);
    end

    always_ff @(posedge clk) begin
      dot[0] <= {high + 19'(low[19:18]), low[17:0]};
    end

    btu_core_norm #(
      .WIDTH_IN  (37),
      .WIDTH_OUT (18),
      .COUNT     (1)
    ) u_norm (
      .clk    (clk),
      .value  (dot),
      .normal (normal),
      .shift  (bond_shift[s])
    );

    assign bond_normal[s] = normal[0];
  end

  // CROSS PRODUCT RECIPROCALS
  // 1/|m|^2 (side 0) and 1/|n|^2 (side 1).

  logic signed [17:0] recip [2];
  logic               recip_scale [2];

  for (genvar s = 0; s < 2; s++) begin : g_recip
    logic [35:0]        square [3];
    logic [16:0]        mantissa;
    logic [17:0]        seed;
    logic signed [17:0] step;

    for (genvar c = 0; c < 3; c++) begin : g_component
      logic signed [17:0] component;
      logic signed [35:0] square_product;

      btu_core_hold #(.WIDTH(18), .FROM(D_D_MNORM), .TO(d_issue(op_square(s)+c)), .II(II)) u_component (
        .phase_clk (phase_clk),
        .data_in   (cross_normal[s][c]),
        .data_out  (component)
      );

      assign op_x[op_square(s)+c] = component;
      assign op_y[op_square(s)+c] = component;

      btu_core_hold #(.WIDTH(36), .FROM(d_issue(op_square(s)+c) + MUL_LATENCY), .TO(s_ms(s)), .II(II)) u_square (
        .phase_clk (phase_clk),
        .data_in   (op_product[op_square(s)+c]),
        .data_out  (square_product)
      );

      assign square[c] = square_product[35:0];
    end

    btu_core_seed #(.RECIP(1'b1)) u_seed (
      .clk      (clk),
      .square   (square),
      .mantissa (mantissa),
      .scale    (recip_scale[s]),
      .seed     (seed)
    );

    btu_core_issue #(.X_FROM(d_ms(s)), .Y_FROM(d_seed(s)), .AT(d_issue(op_e(s))), .II(II)) u_issue_e (
      .phase_clk (phase_clk),
      .x_in      ({1'b0, mantissa}),
      .y_in      (seed),
      .x         (op_x[op_e(s)]),
      .y         (op_y[op_e(s)])
    );

    btu_core_step #(.RECIP(1'b1)) u_step (
      .clk   (clk),
      .error (op_product[op_e(s)]),
      .step  (step)
    );

    btu_core_issue #(.X_FROM(d_seed(s)), .Y_FROM(d_step(s)), .AT(d_issue(op_r(s))), .II(II)) u_issue_r (
      .phase_clk (phase_clk),
      .x_in      (seed),
      .y_in      (step),
      .x         (op_x[op_r(s)]),
      .y         (op_y[op_r(s)])
    );

    assign recip[s] = op_product[op_r(s)][33:16];
  end

  // ARCTANGENT OPERANDS
  logic [19:0]        cosine_low;
  logic [18:0]        cosine_high;
  logic [19:0]        sine_low;
  logic [18:0]        sine_high;
  logic signed [36:0] cosine_sum [1];
  logic signed [36:0] sine_sum;
  logic signed [17:0] cosine_normal [1];
  logic signed [7:0]  cosine_shift;

  for (genvar c = 0; c < 3; c++) begin : g_atan
    logic signed [35:0] cosine_part;
    logic signed [35:0] sine_part;

    btu_core_issue #(.X_FROM(D_D_MNORM), .Y_FROM(D_D_MNORM), .AT(d_issue(D_OP_DMN0+c)), .II(II)) u_issue_cosine (
      .phase_clk (phase_clk),
      .x_in      (cross_normal[0][c]),
      .y_in      (cross_normal[1][c]),
      .x         (op_x[D_OP_DMN0+c]),
      .y         (op_y[D_OP_DMN0+c])
    );

    btu_core_issue #(.X_FROM(FRONT_DEPTH), .Y_FROM(D_D_MNORM), .AT(d_issue(D_OP_D1N0+c)), .II(II)) u_issue_sine (
      .phase_clk (phase_clk),
      .x_in      (vec[0][c]),
      .y_in      (cross_normal[1][c]),
      .x         (op_x[D_OP_D1N0+c]),
      .y         (op_y[D_OP_D1N0+c])
    );

    btu_core_hold #(.WIDTH(36), .FROM(d_issue(D_OP_DMN0+c) + MUL_LATENCY), .TO(D_S_XSUM), .II(II)) u_cosine (
      .phase_clk (phase_clk),
      .data_in   (op_product[D_OP_DMN0+c]),
      .data_out  (cosine_part)
    );

    btu_core_hold #(.WIDTH(36), .FROM(d_issue(D_OP_D1N0+c) + MUL_LATENCY), .TO(D_S_YSUM), .II(II)) u_sine (
      .phase_clk (phase_clk),
      .data_in   (op_product[D_OP_D1N0+c]),
      .data_out  (sine_part)
    );
  end

  // Both sums are split at bit 18 like the bond dot products.
  always_ff @(posedge clk) begin
    cosine_low <= 20'(g_atan[0].cosine_part[17:0]) + 20'(g_atan[1].cosine_part[17:0]) + 20'(g_atan[2].cosine_part[17:0]);
    cosine_high <= 19'(g_atan[0].cosine_part >>> 18) + 19'(g_atan[1].cosine_part >>> 18) + 19'(g_atan[2].cosine_part >>> 18);
    sine_low <= 20'(g_atan[0].sine_part[17:0]) + 20'(g_atan[1].sine_part[17:0]) + 20'(g_atan[2].sine_part[17:0]);
    sine_high <= 19'(g_atan[0].sine_part >>> 18) + 19'(g_atan[1].sine_part >>> 18) + 19'(g_atan[2].sine_part >>> 18);
  end

  always_ff @(posedge clk) begin
    cosine_sum[0] <= {cosine_high + 19'(cosine_low[19:18]), cosine_low[17:0]};
    sine_sum <= {sine_high + 19'(sine_low[19:18]), sine_low[17:0]};
  end

  btu_core_norm #(
    .WIDTH_IN  (37),
    .WIDTH_OUT (18),
    .COUNT     (1)
  ) u_cosine_norm (
    .clk    (clk),
    .value  (cosine_sum),
    .normal (cosine_normal),
    .shift  (cosine_shift)
  );

  // Both operands are divided by |b2|, so the cosine side takes 1/|b2|.
  btu_core_issue #(.X_FROM(D_D_XNORM), .Y_FROM(D_D_R2), .AT(d_issue(D_OP_PX)), .II(II)) u_issue_px (
    .phase_clk (phase_clk),
    .x_in      (cosine_normal[0]),
    .y_in      (middle_root),
    .x         (op_x[D_OP_PX]),
    .y         (op_y[D_OP_PX])
  );

  // ALIGN
  logic signed [35:0] cosine_align;
  logic signed [35:0] cosine_scaled;
  logic signed [36:0] sine_align;
  logic signed [7:0]  cosine_shift_align;
  logic               middle_scale_align;
  logic signed [7:0]  cross_shift_align;
  logic signed [8:0]  exponent_gap;
  logic signed [37:0] cosine_q;
  logic signed [37:0] sine_q;
  logic signed [37:0] pair_in [2];
  logic [5:0]         gap_amount;

  btu_core_hold #(.WIDTH(36), .FROM(d_issue(D_OP_PX) + MUL_LATENCY), .TO(D_S_ALIGN), .II(II)) u_cosine_align (
    .phase_clk (phase_clk),
    .data_in   (op_product[D_OP_PX]),
    .data_out  (cosine_align)
  );

  btu_core_hold #(.WIDTH(37), .FROM(D_D_YSUM), .TO(D_S_ALIGN), .II(II)) u_sine_align (
    .phase_clk (phase_clk),
    .data_in   (sine_sum),
    .data_out  (sine_align)
  );

  btu_core_hold #(.WIDTH(8), .FROM(D_D_XNORM), .TO(D_S_ALIGN), .II(II)) u_cosine_shift_align (
    .phase_clk (phase_clk),
    .data_in   (cosine_shift),
    .data_out  (cosine_shift_align)
  );

  btu_core_hold #(.WIDTH(1), .FROM(D_D_MS2), .TO(D_S_ALIGN), .II(II)) u_middle_scale_align (
    .phase_clk (phase_clk),
    .data_in   (middle_scale),
    .data_out  (middle_scale_align)
  );

  btu_core_hold #(.WIDTH(8), .FROM(D_D_MNORM), .TO(D_S_ALIGN), .II(II)) u_cross_shift_align (
    .phase_clk (phase_clk),
    .data_in   (cross_shift[0]),
    .data_out  (cross_shift_align)
  );

  assign cosine_scaled = cosine_align[35:0];

  // Cosine exponent -tx - 32 - k2 against sine exponent tm; the smaller side is shifted down.
  always_ff @(posedge clk) begin
    exponent_gap <= -9'(cosine_shift_align) - 9'sd32 - 9'(middle_scale_align) - 9'(cross_shift_align);
    cosine_q <= 38'(cosine_scaled);
    sine_q <= 38'(sine_align);
  end

  assign gap_amount = (exponent_gap > 9'sd37 || exponent_gap < -9'sd37) ? 6'd37 : 6'(exponent_gap[8] ? -exponent_gap : exponent_gap);

  always_ff @(posedge clk) begin
    if (exponent_gap[8]) begin
      pair_in[0] <= cosine_q >>> gap_amount;
      pair_in[1] <= sine_q;
    end else begin
      pair_in[0] <= cosine_q;
      pair_in[1] <= sine_q >>> gap_amount;
    end
  end

  // ARCTANGENT
  logic signed [18:0] pair [2];
  logic               degenerate_atan;
  logic [19:0]        angle;
  logic [3:0]         type_index;

  btu_core_norm #(
    .WIDTH_IN  (38),
    .WIDTH_OUT (19),
    .COUNT     (2)
  ) u_pair_norm (
    .clk    (clk),
    .value  (pair_in),
    .normal (pair),
    .shift  ()
  );

  btu_core_hold #(.WIDTH(1), .FROM(D_D_MNORM), .TO(D_D_COORD - 1), .II(II)) u_degenerate_atan (
    .phase_clk (phase_clk),
    .data_in   (degenerate),
    .data_out  (degenerate_atan)
  );

  btu_core_cordic u_cordic (
    .clk        (clk),
    .x_in       (pair[0]),
    .y_in       (pair[1]),
    .degenerate (degenerate_atan),
    .angle      (angle)
  );

  btu_core_hold #(.WIDTH(4), .FROM(1), .TO(D_D_COORD), .II(II)) u_type (
    .phase_clk (phase_clk),
    .data_in   (term_type),
    .data_out  (type_index)
  );

  assign index = {type_index, !angle[19], angle[18:14]};
  assign fraction = {angle[13:0], 2'b00};

  // PROJECTION SCALARS
  localparam logic signed [17:0] SLOPE_PER_RADIAN = 18'sd83443;   // 32/pi in Q4.13

  logic signed [17:0] length;
  logic signed [17:0] slope_radian;
  logic signed [17:0] slope_length;
  logic signed [17:0] slope_per_length;
  logic signed [17:0] weight [2];
  logic signed [17:0] scale [4];          // S1, S4, SP, SQ
  logic signed [35:0] scale_product [4];

  btu_core_issue #(.X_FROM(D_D_MS2), .Y_FROM(D_D_R2), .AT(d_issue(D_OP_LB)), .II(II)) u_issue_lb (
    .phase_clk (phase_clk),
    .x_in      ({1'b0, middle_mantissa}),
    .y_in      (middle_root),
    .x         (op_x[D_OP_LB]),
    .y         (op_y[D_OP_LB])
  );

  assign length = op_product[D_OP_LB][32:15];

  btu_core_hold #(.WIDTH(18), .FROM(D_D_WNORM), .TO(d_issue(D_OP_WK)), .II(II)) u_slope_wk (
    .phase_clk (phase_clk),
    .data_in   (slope_normal),
    .data_out  (op_x[D_OP_WK])
  );

  assign op_y[D_OP_WK] = SLOPE_PER_RADIAN;
  assign slope_radian = op_product[D_OP_WK][34:17];

  btu_core_issue #(.X_FROM(D_D_WK), .Y_FROM(D_D_LB), .AT(d_issue(D_OP_G)), .II(II)) u_issue_g (
    .phase_clk (phase_clk),
    .x_in      (slope_radian),
    .y_in      (length),
    .x         (op_x[D_OP_G]),
    .y         (op_y[D_OP_G])
  );

  assign slope_length = op_product[D_OP_G][34:17];

  btu_core_issue #(.X_FROM(D_D_WK), .Y_FROM(D_D_R2), .AT(d_issue(D_OP_GP)), .II(II)) u_issue_gp (
    .phase_clk (phase_clk),
    .x_in      (slope_radian),
    .y_in      (middle_root),
    .x         (op_x[D_OP_GP]),
    .y         (op_y[D_OP_GP])
  );

  assign slope_per_length = op_product[D_OP_GP][33:16];


  for (genvar s = 0; s < 2; s++) begin : g_scale
    localparam int LAST = latest(d_issue(op_end(s)), d_issue(op_middle(s)));

    logic [17:0] recip_tap [hold_stages(d_recip(s), LAST, II)+1];

    btu_core_chain #(.WIDTH(18), .FROM(d_recip(s)), .LAST(LAST), .II(II)) u_recip (
      .phase_clk (phase_clk),
      .data_in   (recip[s]),
      .tap       (recip_tap)
    );

    btu_core_hold #(.WIDTH(18), .FROM(D_D_G), .TO(d_issue(op_end(s))), .II(II)) u_end_x (
      .phase_clk (phase_clk),
      .data_in   (slope_length),
      .data_out  (op_x[op_end(s)])
    );

    assign op_y[op_end(s)] = recip_tap[hold_stages(d_recip(s), d_issue(op_end(s)), II)];
    assign op_y[op_middle(s)] = recip_tap[hold_stages(d_recip(s), d_issue(op_middle(s)), II)];

    btu_core_issue #(.X_FROM(D_D_GP), .Y_FROM(D_D_N12), .AT(d_issue(op_weight(s))), .II(II)) u_issue_weight (
      .phase_clk (phase_clk),
      .x_in      (slope_per_length),
      .y_in      (bond_normal[s]),
      .x         (op_x[op_weight(s)]),
      .y         (op_y[op_weight(s)])
    );

    assign weight[s] = op_product[op_weight(s)][34:17];

    btu_core_hold #(.WIDTH(18), .FROM(d_issue(op_weight(s)) + MUL_LATENCY), .TO(d_issue(op_middle(s))), .II(II)) u_middle_x (
      .phase_clk (phase_clk),
      .data_in   (weight[s]),
      .data_out  (op_x[op_middle(s)])
    );

    btu_core_hold #(.WIDTH(36), .FROM(d_issue(op_end(s)) + MUL_LATENCY), .TO(D_S_SCALE), .II(II)) u_end (
      .phase_clk (phase_clk),
      .data_in   (op_product[op_end(s)]),
      .data_out  (scale_product[s])
    );

    btu_core_hold #(.WIDTH(36), .FROM(d_issue(op_middle(s)) + MUL_LATENCY), .TO(D_S_SCALE), .II(II)) u_middle (
      .phase_clk (phase_clk),
      .data_in   (op_product[op_middle(s)]),
      .data_out  (scale_product[2+s])
    );
  end

  logic degenerate_scale;

  btu_core_hold #(.WIDTH(1), .FROM(D_D_MNORM), .TO(D_S_SCALE), .II(II)) u_degenerate_scale (
    .phase_clk (phase_clk),
    .data_in   (degenerate),
    .data_out  (degenerate_scale)
  );

  // The end force of bead l and the q term carry a minus sign. A degenerate term takes zero scales,
  // which round to zero forces, so the result needs no select of its own.
  assign scale[0] = degenerate_scale ? '0 : scale_product[0][33:16];
  assign scale[1] = degenerate_scale ? '0 : -scale_product[1][33:16];
  assign scale[2] = degenerate_scale ? '0 : scale_product[2][33:16];
  assign scale[3] = degenerate_scale ? '0 : -scale_product[3][33:16];

  // FORCE SHIFTS
  logic signed [7:0] slope_shift_s;
  logic              middle_scale_s;
  logic              recip_scale_s [2];
  logic signed [7:0] cross_shift_s [2];
  logic signed [7:0] vec_shift_s [3];
  logic signed [7:0] bond_shift_s [2];
  logic signed [8:0] amount [4];
  logic [5:0]        force_shift [4];

  btu_core_hold #(.WIDTH(8), .FROM(D_D_WNORM), .TO(D_S_SHIFTS), .II(II)) u_slope_shift (
    .phase_clk (phase_clk),
    .data_in   (slope_shift),
    .data_out  (slope_shift_s)
  );

  btu_core_hold #(.WIDTH(1), .FROM(D_D_MS2), .TO(D_S_SHIFTS), .II(II)) u_middle_scale (
    .phase_clk (phase_clk),
    .data_in   (middle_scale),
    .data_out  (middle_scale_s)
  );

  for (genvar s = 0; s < 2; s++) begin : g_side_shift
    btu_core_hold #(.WIDTH(1), .FROM(d_ms(s)), .TO(D_S_SHIFTS), .II(II)) u_recip_scale (
      .phase_clk (phase_clk),
      .data_in   (recip_scale[s]),
      .data_out  (recip_scale_s[s])
    );

    btu_core_hold #(.WIDTH(8), .FROM(D_D_MNORM), .TO(D_S_SHIFTS), .II(II)) u_cross_shift (
      .phase_clk (phase_clk),
      .data_in   (cross_shift[s]),
      .data_out  (cross_shift_s[s])
    );

    btu_core_hold #(.WIDTH(8), .FROM(D_D_N12), .TO(D_S_SHIFTS), .II(II)) u_bond_shift (
      .phase_clk (phase_clk),
      .data_in   (bond_shift[s]),
      .data_out  (bond_shift_s[s])
    );
  end

  for (genvar v = 0; v < 3; v++) begin : g_vec_shift
    btu_core_hold #(.WIDTH(8), .FROM(FRONT_DEPTH), .TO(D_S_SHIFTS), .II(II)) u_vec_shift (
      .phase_clk (phase_clk),
      .data_in   (vec_shift[v]),
      .data_out  (vec_shift_s[v])
    );
  end

  // End beads by bead i (b1, m) and bead l (b3, n); middle terms by b2 and the bond dot shift.
  assign amount[0] = 9'sd3 - 9'(middle_scale_s) + (9'(recip_scale_s[0]) <<< 1) - 9'(cross_shift_s[0]) - 9'(vec_shift_s[0]) + 9'(slope_shift_s);
  assign amount[1] = 9'sd3 - 9'(middle_scale_s) + (9'(recip_scale_s[1]) <<< 1) - 9'(cross_shift_s[1]) - 9'(vec_shift_s[2]) + 9'(slope_shift_s);
  assign amount[2] = 9'sd19 + 9'(bond_shift_s[0]) + 9'(middle_scale_s) + (9'(recip_scale_s[0]) <<< 1) - 9'(cross_shift_s[0]) - 9'(vec_shift_s[1]) + 9'(slope_shift_s);
  assign amount[3] = 9'sd19 + 9'(bond_shift_s[1]) + 9'(middle_scale_s) + (9'(recip_scale_s[1]) <<< 1) - 9'(cross_shift_s[1]) - 9'(vec_shift_s[1]) + 9'(slope_shift_s);

  for (genvar g = 0; g < 4; g++) begin : g_clamp
    btu_core_clamp u_clamp (
      .clk    (clk),
      .amount (amount[g]),
      .shift  (force_shift[g])
    );
  end

  // FORCES
  // Groups: S1 m, S4 n, SP m, SQ n. Each operand chain is shared by the readers of its value.

  logic signed [20:0] out_force [12];

  for (genvar s = 0; s < 2; s++) begin : g_direction
    for (genvar c = 0; c < 3; c++) begin : g_component
      localparam int LAST = latest(d_issue(op_force(s)+c), d_issue(op_force(s+2)+c));

      logic [17:0] tap [hold_stages(D_D_MNORM, LAST, II)+1];

      btu_core_chain #(.WIDTH(18), .FROM(D_D_MNORM), .LAST(LAST), .II(II)) u_chain (
        .phase_clk (phase_clk),
        .data_in   (cross_normal[s][c]),
        .tap       (tap)
      );

      assign op_y[op_force(s)+c] = tap[hold_stages(D_D_MNORM, d_issue(op_force(s)+c), II)];
      assign op_y[op_force(s+2)+c] = tap[hold_stages(D_D_MNORM, d_issue(op_force(s+2)+c), II)];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_force
    localparam int LAST = latest(d_issue(op_force(g)), d_issue(op_force(g)+1), d_issue(op_force(g)+2));
    localparam int SHIFT_LAST = latest(d_shift_issue(3*g), d_shift_issue(3*g+1), d_shift_issue(3*g+2));

    logic [17:0] scale_tap [hold_stages(D_D_SCALE, LAST, II)+1];
    logic [5:0]  shift_tap [hold_stages(D_D_SHIFTS, SHIFT_LAST, II)+1];

    btu_core_chain #(.WIDTH(18), .FROM(D_D_SCALE), .LAST(LAST), .II(II)) u_scale (
      .phase_clk (phase_clk),
      .data_in   (scale[g]),
      .tap       (scale_tap)
    );

    btu_core_chain #(.WIDTH(6), .FROM(D_D_SHIFTS), .LAST(SHIFT_LAST), .II(II)) u_shift (
      .phase_clk (phase_clk),
      .data_in   (force_shift[g]),
      .tap       (shift_tap)
    );

    for (genvar c = 0; c < 3; c++) begin : g_component
      assign op_x[op_force(g)+c] = scale_tap[hold_stages(D_D_SCALE, d_issue(op_force(g)+c), II)];
      assign shift_amount[3*g+c] = shift_tap[hold_stages(D_D_SHIFTS, d_shift_issue(3*g+c), II)];

      btu_core_hold #(.WIDTH(36), .FROM(d_issue(op_force(g)+c) + MUL_LATENCY), .TO(d_shift_issue(3*g+c)), .II(II)) u_product (
        .phase_clk (phase_clk),
        .data_in   (op_product[op_force(g)+c][35:0]),
        .data_out  (shift_product[3*g+c])
      );

      btu_core_hold #(.WIDTH(21), .FROM(d_shift_issue(3*g+c) + SHIFT_LATENCY), .TO(D_S_RESULT), .II(II)) u_force (
        .phase_clk (phase_clk),
        .data_in   (shift_force[d_shift_unit(3*g+c)]),
        .data_out  (out_force[3*g+c])
      );
    end
  end

  // RESULT
  logic [31:0]        energy_result;
  logic signed [20:0] bead_force [4][3];

  btu_core_hold #(.WIDTH(32), .FROM(D_D_ENERGY), .TO(D_S_RESULT), .II(II)) u_energy (
    .phase_clk (phase_clk),
    .data_in   (hermite_energy),
    .data_out  (energy_result)
  );

  for (genvar c = 0; c < 3; c++) begin : g_result
    assign bead_force[0][c] = out_force[c];
    assign bead_force[1][c] = -out_force[c] - out_force[6+c] + out_force[9+c];
    assign bead_force[2][c] = -out_force[3+c] + out_force[6+c] - out_force[9+c];
    assign bead_force[3][c] = out_force[3+c];

    for (genvar b = 0; b < 4; b++) begin : g_bead
      assign frc[64*b + 21*c +: 21] = bead_force[b][c];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pad
    assign frc[64*b + 63] = 1'b0;
  end

  assign energy = energy_result;

endmodule
