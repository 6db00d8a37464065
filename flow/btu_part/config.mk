export REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = btu_part
export DESIGN_NICKNAME = btu_part

# SOURCES
# The partition's own files, as its design file lists them.
export PART_RTL = $(REPO_DIR)/rtl/btu_pkg.sv $(sort $(wildcard $(REPO_DIR)/rtl/btu_part*.sv $(REPO_DIR)/rtl/btu_core_*.sv)) \
	$(REPO_DIR)/rtl/btu_sram_sp256x64.sv $(REPO_DIR)/rtl/btu_icg.sv
export VERILOG_FILES ?= $(PART_RTL)
export SDC_FILE = $(REPO_DIR)/sdc/btu_part_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. DONT_USE_CELLS is given on make's command line, since the
# platform sets it after this file.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# slang reads the package imports in module headers. Every array in the RTL is a set of registers (the buffers
# clock each entry through its own gate), which Yosys would otherwise take for a memory and leave unmapped.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
# slang numbers a flattened array from its last element, so the flops of an array got another element's name
# and the rtl comparison paired the wrong registers. The hook names them per element as in the RTL.
export SYNTH_CANONICALIZE_TCL = $(REPO_DIR)/flow/scripts/synth_array_names.tcl
# The partition is flattened. Keeping the modules of 2,000 gates and more gave 15% more cells at 4 lanes
# (84,252 against 73,506), because constants and unused bits do not cross a module boundary (run record "Partition at 4 lanes, flat synthesis").
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the top's power and its timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is derived in the constraints note (Floorplan). Both sides are whole multiples of 2.16 um, which
# holds rows, sites and the M4 and M5 tracks on the same grid in R0 and MY.
# The core is inset by 2.16 um on every side.
export DIE_AREA = 0 0 200.88 172.80
export CORE_AREA = 2.16 2.16 198.72 170.64
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(REPO_DIR)/flow/scripts/part_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(REPO_DIR)/flow/scripts/part_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(REPO_DIR)/flow/scripts/part_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/scripts/scan_stitch.tcl
# Three tenths of each row beside the link pins is held by spacer cells from global placement to the end of detailed
# placement, and left to the tree step's hold cells (place_reserve.tcl).
export PRE_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/scripts/place_reserve.tcl
export POST_DETAIL_PLACE_TCL = $(REPO_DIR)/flow/scripts/place_release.tcl
export BTU_RESERVE = 178 50 198.72 130
export BTU_RESERVE_SHARE = 0.3
export SCAN_CHAINS = clk_core:4
export SCAN_PORT_FIRST = 0

# CLOCK TREE
# The tree is built with the SRAM clock pins taken off, which go back onto the register tree's leaves before
# timing repair (cts_pre.tcl, cts_post.tcl). Repair waits for the SDC to be read again with the tree built, so
# that the port budgets count from the tree's mean register arrival.
export PRE_CTS_TCL = $(REPO_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(REPO_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BTU_FLOW_SDC = $(REPO_DIR)/sdc/btu_part_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# A gated leaf spread over 22 x 54 um gave one clock pin 83 ps of slew at TT against 60. Leaves are kept within
# 25 um.
export CTS_CLUSTER_DIAMETER = 25

# REPAIR
# Hold repair strings delay cells instead of BUFx2 cells (hold_cells.tcl), in the tree step and at global route.
# With BUFx2 cells, 2,307 of the tree step's 3,659 hold buffers stood in the east strip beside the link pins,
# filled its bins to 79%, and the base route stalled there.
export BTU_HOLD_CELLS = */HB?xp67_ASAP7_75t_*
export PRE_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/scripts/grt_pre.tcl
# Scan stitching by place puts 14,000 short Q-to-SI hops across leaves of the tree. At a 20 ps margin they asked
# for over 15,800 hold buffers and stopped repair (RSZ-0060); 5 ps covers the offset that flat timing shows.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 0

# FINISHING
export GDS_ALLOW_EMPTY = fake.*
