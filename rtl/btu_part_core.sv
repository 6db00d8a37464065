// Term engine of a partition: bead vectors to energy and forces on a static multiply schedule.
module btu_part_core
  import btu_pkg::*;
(
  input  logic         clk,              // gated core clock: stops while the shell holds the engine
  input  logic         rst_n,            // synchronous
  input  logic         scan_en,          // test enable of the lane clock gates

  // input buffer head
  input  logic         term_avail,
  input  logic         term_kind,
  input  logic [3:0]   term_type,
  input  logic [255:0] term_pos,
  output logic         term_take,        // the head is taken at this edge

  // table lookup: coeff is the entry of lookup_index registered exactly three edges later
  output logic [9:0]   lookup_index,     // registered
  input  logic [127:0] lookup_coeff,

  // result
  output logic         result_valid,     // registered
  output logic [255:0] result_frc,
  output logic [31:0]  result_energy,

  output logic         engine_empty      // no term in flight
);

  import btu_core_schedule_pkg::*;

  // CONTROL
  // The engine runs one kind at a time; a term of the other kind waits until the schedule drains.
  logic             mode;                // kind being scheduled
  logic [DEPTH:1]   in_flight;           // a term sits at this depth
  logic [DEPTH:0]   valid;
  logic             busy;
  logic [A_II-1:0]  angle_phase;         // one-hot cycle within the initiation interval
  logic [D_II-1:0]  dihedral_phase;
  logic             switch_kind;

  assign busy = mode ? in_flight[D_END:1] != '0 : in_flight[A_END:1] != '0;
  assign switch_kind = term_avail && term_kind != mode && !busy;
  assign term_take = term_avail && term_kind == mode && (mode ? dihedral_phase[0] : angle_phase[0]);
  assign valid = {in_flight, term_take};
  assign engine_empty = !busy;

  // A kind change also clears depths past the end of the shorter schedule.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= KIND_ANGLE;
      in_flight <= '0;
    end else if (switch_kind) begin
      mode <= term_kind;
      in_flight <= '0;
    end else begin
      in_flight <= valid[DEPTH-1:0];
    end
  end

  // One-hot phase per kind, registered so that the operand selects start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_phase <= A_II'(1);
      dihedral_phase <= '0;
    end else if (switch_kind) begin
      angle_phase <= term_kind ? '0 : A_II'(1);
      dihedral_phase <= term_kind ? D_II'(1) : '0;
    end else begin
      angle_phase <= {angle_phase[A_II-2:0], angle_phase[A_II-1]};
      dihedral_phase <= {dihedral_phase[D_II-2:0], dihedral_phase[D_II-1]};
    end
  end

  // PHASE CLOCKS
  logic [A_II-1:0] angle_clk;
  logic [D_II-1:0] dihedral_clk;

  for (genvar p = 0; p < A_II; p++) begin : g_angle_clk
    btu_icg u_icg (
      .clk         (clk),
      .enable      (angle_phase[p] && (busy || term_take)),
      .test_enable (scan_en),
      .gated_clk   (angle_clk[p])
    );
  end

  for (genvar p = 0; p < D_II; p++) begin : g_dihedral_clk
    btu_icg u_icg (
      .clk         (clk),
      .enable      (dihedral_phase[p] && (busy || term_take)),
      .test_enable (scan_en),
      .gated_clk   (dihedral_clk[p])
    );
  end

  // INPUT REGISTER
  logic [255:0] pos;
  logic [3:0]   type_q;

  always_ff @(posedge clk) begin
    pos <= term_pos;
    type_q <= term_type;
  end

  // FRONT END
  logic signed [17:0] vec [3][3];
  logic signed [7:0]  vec_shift [3];
  logic [2:0]         vec_low [3][3];

  btu_core_front u_front (
    .clk       (clk),
    .mode      (mode),
    .pos       (pos),
    .vec       (vec),
    .vec_shift (vec_shift),
    .vec_low   (vec_low)
  );

  // DATAPATHS
  logic signed [35:0] product [UNITS];
  logic signed [17:0] angle_x [A_OPS];
  logic signed [17:0] angle_y [A_OPS];
  logic signed [17:0] dihedral_x [D_OPS];
  logic signed [17:0] dihedral_y [D_OPS];
  logic [9:0]         angle_index;
  logic [9:0]         dihedral_index;
  logic [15:0]        angle_fraction;
  logic [15:0]        dihedral_fraction;
  logic [15:0]        fraction;
  logic [31:0]        hermite_energy;
  logic signed [17:0] slope_normal;
  logic signed [7:0]  slope_shift;
  logic signed [35:0] angle_shift_product [A_SHIFT_OPS];
  logic [5:0]         angle_shift_amount [A_SHIFT_OPS];
  logic signed [35:0] dihedral_shift_product [D_SHIFT_OPS];
  logic [5:0]         dihedral_shift_amount [D_SHIFT_OPS];
  logic signed [20:0] shift_force [SHIFT_UNITS];
  logic [255:0]       angle_frc;
  logic [255:0]       dihedral_frc;
  logic [31:0]        angle_energy;
  logic [31:0]        dihedral_energy;

  btu_core_angle u_angle (
    .clk         (clk),
    .phase_clk   (angle_clk),
    .vec         (vec),
    .vec_shift   (vec_shift),
    .term_type   (type_q),
    .product     (product),
    .op_x        (angle_x),
    .op_y        (angle_y),
    .index       (angle_index),
    .fraction    (angle_fraction),
    .hermite_energy (hermite_energy),
    .slope_normal   (slope_normal),
    .slope_shift    (slope_shift),
    .shift_product (angle_shift_product),
    .shift_amount  (angle_shift_amount),
    .shift_force   (shift_force),
    .frc         (angle_frc),
    .energy      (angle_energy)
  );

  btu_core_dihedral u_dihedral (
    .clk         (clk),
    .phase_clk   (dihedral_clk),
    .phase       (dihedral_phase),
    .vec         (vec),
    .vec_shift   (vec_shift),
    .vec_low     (vec_low),
    .term_type   (type_q),
    .product     (product),
    .op_x        (dihedral_x),
    .op_y        (dihedral_y),
    .index       (dihedral_index),
    .fraction    (dihedral_fraction),
    .hermite_energy (hermite_energy),
    .slope_normal   (slope_normal),
    .slope_shift    (slope_shift),
    .shift_product (dihedral_shift_product),
    .shift_amount  (dihedral_shift_amount),
    .shift_force   (shift_force),
    .frc         (dihedral_frc),
    .energy      (dihedral_energy)
  );

  // MULTIPLIERS
  btu_core_lanes u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .valid      (valid),
    .angle_x    (angle_x),
    .angle_y    (angle_y),
    .dihedral_x (dihedral_x),
    .dihedral_y (dihedral_y),
    .product    (product)
  );

  // OUTPUT SHIFT
  btu_core_out u_out (
    .clk              (clk),
    .angle_phase      (angle_phase),
    .dihedral_phase   (dihedral_phase),
    .angle_product    (angle_shift_product),
    .angle_shift      (angle_shift_amount),
    .dihedral_product (dihedral_shift_product),
    .dihedral_shift   (dihedral_shift_amount),
    .force_out        (shift_force)
  );

  // TABLE INDEX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_index <= '0;
    end else begin
      lookup_index <= mode ? dihedral_index : angle_index;
    end
  end

  always_ff @(posedge clk) begin
    fraction <= mode ? dihedral_fraction : angle_fraction;
  end

  // HERMITE
  btu_core_hermite u_hermite (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mode           (mode),
    .angle_phase    (angle_phase),
    .dihedral_phase (dihedral_phase),
    .arrive         (mode ? in_flight[D_D_LOOKUP] : in_flight[A_D_LOOKUP]),
    .coeff          (lookup_coeff),
    .fraction       (fraction),
    .energy         (hermite_energy),
    .slope_normal   (slope_normal),
    .slope_shift    (slope_shift)
  );

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= mode ? in_flight[D_END-1] : in_flight[A_END-1];
    end
  end

  always_ff @(posedge clk) begin
    result_frc <= mode ? dihedral_frc : angle_frc;
    result_energy <= mode ? dihedral_energy : angle_energy;
  end

endmodule
