// Collects a term's bead positions from the bank outputs and sends it on its partition's link.
module btu_stream_gather
  import btu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     read_valid,
  input  logic                     read_last,
  input  logic [1:0]               read_part,
  input  logic                     read_kind,
  input  logic [3:0]               read_type,
  input  logic [3:0][9:0]          read_bead,
  input  logic [3:0]               read_load,
  input  logic [3:0][63:0]         bank_data,

  output logic [PARTS-1:0]         plink_valid,
  output logic [PARTS-1:0]         plink_kind,
  output logic [PARTS-1:0][3:0]    plink_type,
  output logic [PARTS-1:0][255:0]  plink_pos,

  output logic                     disp_valid,
  output logic [1:0]               disp_part,
  output logic                     disp_kind,
  output logic [3:0]               disp_type,
  output logic [39:0]              disp_beads
);

  typedef struct packed {
    logic            last;
    logic [1:0]      part;
    logic            kind;
    logic [3:0]      term_type;
    logic [3:0][9:0] bead;
    logic [3:0]      load;
  } pass_t;

  // ADDRESS AND READ STAGES
  logic   address_valid;
  logic   array_valid;
  pass_t  address_pass;
  pass_t  array_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      array_valid <= 1'b0;
    end else begin
      address_valid <= read_valid;
      array_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_pass.last <= read_last;
    address_pass.part <= read_part;
    address_pass.kind <= read_kind;
    address_pass.term_type <= read_type;
    address_pass.bead <= read_bead;
    address_pass.load <= read_load;
    array_pass <= address_pass;
  end

  // ASSEMBLY
  // Beads of a split gather land in their own pass and hold until the last one. An angle's bead 3 is zero.
  logic [3:0]        bead_clk;
  logic [3:0][63:0]  assembly;
  logic              send;
  logic [1:0]        send_part;
  logic              send_kind;
  logic [3:0]        send_type;
  logic [3:0][9:0]   send_bead;

  for (genvar k = 0; k < 4; k++) begin : g_bead
    btu_icg u_gate (
      .clk         (clk),
      .enable      (array_valid && array_pass.load[k]),
      .test_enable (scan_en),
      .gated_clk   (bead_clk[k])
    );

    logic [63:0] value;

    always_ff @(posedge bead_clk[k]) begin
      if (k == 3) begin
        value <= bank_data[array_pass.bead[k][1:0]] & {64{array_pass.kind}};
      end else begin
        value <= bank_data[array_pass.bead[k][1:0]];
      end
    end

    assign assembly[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
    end else begin
      send <= array_valid && array_pass.last;
    end
  end

  always_ff @(posedge clk) begin
    send_part <= array_pass.part;
    send_kind <= array_pass.kind;
    send_type <= array_pass.term_type;
    send_bead <= array_pass.bead;
  end

  // PARTITION LINKS
  logic [PARTS-1:0] link_load;
  logic [PARTS-1:0] link_clk;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      link_load[p] = send && send_part == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plink_valid <= '0;
    end else begin
      plink_valid <= link_load;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_link
    btu_icg u_gate (
      .clk         (clk),
      .enable      (link_load[p]),
      .test_enable (scan_en),
      .gated_clk   (link_clk[p])
    );

    logic         kind;
    logic [3:0]   term_type;
    logic [255:0] pos;

    always_ff @(posedge link_clk[p]) begin
      kind <= send_kind;
      term_type <= send_type;
      pos <= assembly;
    end

    assign plink_kind[p] = kind;
    assign plink_type[p] = term_type;
    assign plink_pos[p] = pos;
  end

  // DISPATCH RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    disp_part <= send_part;
    disp_kind <= send_kind;
    disp_type <= send_type;
    disp_beads <= send_bead;
  end

endmodule
