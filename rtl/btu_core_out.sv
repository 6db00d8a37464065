// Output shift units: each rounds one force product half up by its shift and saturates it.
module btu_core_out
  import btu_core_schedule_pkg::*;
(
  input  logic               clk,
  input  logic [A_II-1:0]    angle_phase,                     // one-hot phase, zero outside angle mode
  input  logic [D_II-1:0]    dihedral_phase,
  input  logic signed [35:0] angle_product [A_SHIFT_OPS],
  input  logic [5:0]         angle_shift [A_SHIFT_OPS],       // shift amount + 21
  input  logic signed [35:0] dihedral_product [D_SHIFT_OPS],
  input  logic [5:0]         dihedral_shift [D_SHIFT_OPS],
  output logic signed [20:0] force_out [SHIFT_UNITS]          // three edges after the issue
);

  for (genvar u = 0; u < SHIFT_UNITS; u++) begin : g_unit
    logic signed [35:0] product;
    logic [5:0]         shift;
    logic signed [35:0] product_q;
    logic [5:0]         shift_q;
    logic [34:0]        spread;           // bits that differ from the sign
    logic               overflow;
    logic signed [57:0] placed;
    logic signed [22:0] shifted;
    logic               overflow_q;
    logic               negative_q;
    logic signed [22:0] shifted_q;
    logic signed [21:0] rounded;

    // OPERAND SELECT
    always_comb begin
      product = '0;
      shift = '0;
      for (int k = 0; k < A_SHIFT_OPS; k++) begin
        if (a_shift_unit(k) == u && angle_phase[a_shift_issue(k) % A_II]) begin
          product = product | angle_product[k];
          shift = shift | angle_shift[k];
        end
      end
      for (int k = 0; k < D_SHIFT_OPS; k++) begin
        if (d_shift_unit(k) == u && dihedral_phase[d_shift_issue(k) % D_II]) begin
          product = product | dihedral_product[k];
          shift = shift | dihedral_shift[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      product_q <= product;
      shift_q <= shift;
    end

    // SIGNIFICANT BITS
    // A product bit at or above the shift that differs from the sign overflows the force.
    assign spread = product_q[34:0] ^ {35{product_q[35]}};
    assign overflow = (spread >> shift_q) != '0;

    // The product sits 22 bits up; after the right shift bit 0 is the rounding bit.
    assign placed = 58'(product_q) <<< 22;
    assign shifted = 23'(placed >>> shift_q);

    always_ff @(posedge clk) begin
      overflow_q <= overflow;
      negative_q <= product_q[35];
      shifted_q <= shifted;
    end

    // ROUND AND SATURATE
    assign rounded = 22'((24'(shifted_q) + 24'sd1) >>> 1);

    always_ff @(posedge clk) begin
      if (overflow_q || rounded > 22'sd1048575 || rounded < -22'sd1048576) begin
        force_out[u] <= negative_q ? -21'sd1048576 : 21'sd1048575;
      end else begin
        force_out[u] <= 21'(rounded);
      end
    end
  end

endmodule
