export REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PART_VIEWS ?= $(REPO_DIR)/build/flow_part/views

export PLATFORM = asap7
export DESIGN_NAME = btu
export DESIGN_NICKNAME = btu

# SOURCES
# btu_part comes from its placed views. Synthesis reads its fixed port list in place of its RTL and takes it as a
# black box, because slang mishandles the generate blocks of a black-boxed module. The schedule package sizes the
# streamer's records.
export TOP_RTL = $(REPO_DIR)/rtl/btu_pkg.sv $(REPO_DIR)/rtl/btu_core_schedule_pkg.sv \
	$(filter-out $(REPO_DIR)/rtl/btu_pkg.sv $(REPO_DIR)/rtl/btu_part% \
	$(REPO_DIR)/rtl/btu_core_%,$(wildcard $(REPO_DIR)/rtl/*.sv)) $(REPO_DIR)/flow/btu/btu_part_ports.sv
export VERILOG_FILES ?= $(TOP_RTL)
export SDC_FILE = $(REPO_DIR)/sdc/btu_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(PART_VIEWS)/btu_part.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PART_VIEWS)/btu_part_slow.lib

# SYNTHESIS
# As for the partition: LVT first, slang with every array as registers, no adder map, ABC only once.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_VIEWS)/btu_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_VIEWS)/btu_part_fast.lib
# The typical corner serves only the hand-off view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_VIEWS)/btu_part_typical.lib

# FLOORPLAN
# The outline follows from the partition's (constraints note, Floorplan): two partitions, the channel and the
# ring band high, two partitions and the spine wide, inside a 2.16 um core inset. The band runs along the whole
# north edge above the upper partitions. Its 21.6 um give 450 M4 tracks and 337 M6 tracks, of which the two M6
# strap pairs take about 26, so the 288 ring bits fit on every other track with room for the clk_ring trunk.
export SPINE_WIDTH = 79.92
export PART_CHANNEL = 6.48
export RING_BAND = 21.6
PART_OUTLINE := $(shell sed -n 's/^export DIE_AREA = 0 0 //p' $(REPO_DIR)/flow/btu_part/config.mk)
TOP_WIDTH := $(shell echo $(PART_OUTLINE) | awk '{printf "%.2f", 2 * $$1 + $(SPINE_WIDTH) + 4.32}')
TOP_HEIGHT := $(shell echo $(PART_OUTLINE) | awk '{printf "%.2f", 2 * $$2 + $(PART_CHANNEL) + $(RING_BAND) + 4.32}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 2.16 2.16 $(shell awk 'BEGIN {printf "%.2f %.2f", $(TOP_WIDTH) - 2.16, $(TOP_HEIGHT) - 2.16}')
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(REPO_DIR)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(REPO_DIR)/flow/scripts/top_pdn.tcl

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(REPO_DIR)/flow/scripts/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/scripts/top_ring.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(REPO_DIR)/flow/scripts/top_resize_pre.tcl
# From the detailed placement on, every legalization keeps the cells that are no ring cells out of the band.
export PRE_DETAIL_PLACE_TCL = $(REPO_DIR)/flow/scripts/band_fence.tcl
export SCAN_CHAINS = clk_core:5 clk_ring:2 clk_reg:1
export SCAN_PORT_FIRST = 16
# Each stage-to-stage wire of the ring (about 470 um) is cut into five by four repeaters, which stand outside
# the spine's column, and the west stage's inverter is raised to drive the first fifth. With two repeaters,
# legs of about 157 um, the routed top's repeater inputs read up to 358 ps at SS (top-eco-t5) and 315.6 ps
# after the third ECO round, against 320; with four, none read over 200 ps at global route (run
# "Top ring with four repeaters a leg"). Three would put the middle one over the spine's column.
export RING_REPEATER = BUFx6f_ASAP7_75t_L
export RING_REPEATERS = 4
export RING_DRIVER = INVx4_ASAP7_75t_L
# Four delay buffers before each west flop hold the ring_in ports' hold margin (top_ring.tcl).
export RING_INPUT_DELAY = BUFx2_ASAP7_75t_R
export RING_INPUT_DELAYS = 4

# CLOCK TREE
# As in the partition: the SRAM clock pins go onto the register tree after it is built, and repair waits for
# the SDC to be read with the tree in place. The partitions' clock pins are taken off too, and each is hung on
# the tree where the partition's mean register latency (BTU_PART_LATENCY, from its routed views) meets the
# mean of the top's registers.
export BTU_PART_LATENCY = $(PART_VIEWS)/btu_part_slow.latency
export PRE_CTS_TCL = $(REPO_DIR)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(REPO_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BTU_FLOW_SDC = $(REPO_DIR)/sdc/btu_flow.sdc
# The tree builder hangs the top's clock gates on delay chains of 12 to 21 buffers: the trim reaches through
# the gates (cts_post.tcl, LATENCY TRIM).
export BTU_TRIM_GATED = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ROUTING
# The flow's repair after global routing is skipped: its setup repair chases scan_en's at-speed budget, and
# hold repair there took about a minute for each 60 of the first tree's 5,656 endpoints. Hold alone is
# repaired in the POST hook on global-route parasitics, now that the balanced tree leaves far fewer misses.
export PRE_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/scripts/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/scripts/top_grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# REPAIR
# The scan hops between neighbouring flops set the hold margin, as in the partition. The top's gated branches
# arrive over 120 ps (707 to 830 ps at the slow corner in the first tree), and hold repair after the tree ran
# out of buffers at 11,774 (RSZ-0060), so the budget is raised to 40% of the instances.
export HOLD_SLACK_MARGIN = 5
export BTU_MAX_BUFFER_PERCENT = 40
# One hold repair after the tree left 71 ns of hold TNS over its 14,063 endpoints: two more passes.
export BTU_HOLD_PASSES = 3
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# FINISHING
export PRE_FINAL_REPORT_TCL = $(REPO_DIR)/flow/scripts/final_pre.tcl
# The partitions' layout is merged from the routed partition's GDS.
export ADDITIONAL_GDS = $(REPO_DIR)/build/flow_part/results/asap7/btu_part/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
