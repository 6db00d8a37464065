// Sizes, formats and encodings shared by the bonded-term unit.
package btu_pkg;

  // SIZING
  parameter int LANES = 4;              // multiplier lanes per partition: 4 or 6, each with its generated schedule
  parameter int PARTS = 4;

  // BEADS AND COORDINATES
  parameter int BEADS = 1024;
  parameter int BEAD_W = 10;
  parameter int COORD_W = 21;
  parameter int POS_W = 64;             // {1'b0, z, y, x}
  parameter int FRC_W = 64;             // {1'b0, fz, fy, fx}

  // TERMS
  parameter int TYPES = 16;
  parameter int INTERVALS = 64;
  parameter int ENTRY_W = 10;           // {type, interval}
  parameter int ENERGY_W = 32;          // energy of one term
  parameter int ENERGY_SUM_W = 48;      // per-type sum

  typedef enum logic {
    KIND_ANGLE = 1'b0,
    KIND_DIHEDRAL = 1'b1
  } kind_t;

  // TERM DESCRIPTOR FIELDS
  parameter int TD_BEAD0 = 0;
  parameter int TD_BEAD1 = 10;
  parameter int TD_BEAD2 = 20;
  parameter int TD_BEAD3 = 30;
  parameter int TD_TYPE = 40;
  parameter int TD_KIND = 44;

  // RING
  parameter int RING_W = 288;

  // SCAN
  parameter int PART_CHAINS = 4;        // per partition
  parameter int TOP_CORE_CHAINS = 5;
  parameter int TOP_RING_CHAINS = 2;
  parameter int TOP_REG_CHAINS = 1;
  parameter int SCAN_W = PARTS * PART_CHAINS + TOP_CORE_CHAINS + TOP_RING_CHAINS + TOP_REG_CHAINS;

  // REGISTER MAP (word addresses)
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_STATUS = 16'h0001;
  parameter logic [15:0] REG_CONTROL = 16'h0002;
  parameter logic [15:0] REG_TBL_DATA0 = 16'h0010;
  parameter logic [15:0] REG_TBL_COMMIT = 16'h0014;
  parameter logic [15:0] REG_ENERGY_BASE = 16'h0100;   // LO at 0x100 + 2t, HI at 0x101 + 2t

  parameter logic [7:0] ID_VERSION = 8'h01;

endpackage
