FLOW_HOME ?= /opt/orfs/flow
include flow/eco.mk
FLOW_CORES ?= 4

# The platform assigns DONT_USE_CELLS after the design's config, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PART_WORK := $(abspath build/flow_part)
PART_RESULTS := $(PART_WORK)/results/asap7/btu_part/base
PART_STAMPS := $(PART_WORK)/stamps
PART_NETLIST := $(PART_RESULTS)/1_2_yosys.v
# The partition's final database: the routed one after its ECO, in ORFS's flow variant 'eco'.
PART_ECO_RESULTS := $(PART_WORK)/results/asap7/btu_part/eco
PART_FINAL := $(PART_ECO_RESULTS)
PART_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/btu_part/config.mk) WORK_HOME=$(PART_WORK) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

TOP_WORK := $(abspath build/flow_top)
TOP_RESULTS := $(TOP_WORK)/results/asap7/btu/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
# The top's final database: the routed one after its ECO, in ORFS's flow variant 'eco'.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/btu/eco
TOP_FINAL := $(TOP_ECO_RESULTS)
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/btu/config.mk) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

RTL_FILES := $(sort $(wildcard rtl/*.sv))
TOP_RTL_FILES := $(filter-out rtl/btu_part% rtl/btu_core_%,$(RTL_FILES)) rtl/btu_core_schedule_pkg.sv \
	flow/btu/btu_part_ports.sv
PART_RTL_FILES := rtl/btu_pkg.sv $(sort $(wildcard rtl/btu_part*.sv rtl/btu_core_*.sv)) rtl/btu_sram_sp256x64.sv \
	rtl/btu_icg.sv

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs changes, so a stage reruns on a change of content and
# not on a touch or a fresh checkout. The synthesis stamps read only the settings that synthesis uses, so that a
# new outline does not synthesize again.
SYNTH_SETTINGS := ^export (REPO_DIR|VERILOG_FILES|SDC_FILE|ADDITIONAL_L|MACRO_LIBS|SYNTH_|ASAP7_USE_VT|CORNER |ADDER_MAP_FILE|ABC_)

define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define write_synth_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE %.mk,$^); grep -E '$(SYNTH_SETTINGS)' $(filter %.mk,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Later stages call ORFS's do- targets, which run the steps without tracing timestamps back to the RTL. The
# stamps above decide what is stale.

# PARTITION
$(PART_STAMPS)/synth.inputs: $(PART_RTL_FILES) flow/btu_part/config.mk sdc/btu_part_flow.sdc \
		flow/scripts/synth_array_names.tcl FORCE
	$(write_synth_stamp)

$(PART_STAMPS)/floorplan.inputs: $(PART_STAMPS)/synth.done flow/btu_part/config.mk flow/scripts/scan_swap.tcl \
		flow/scripts/part_macros.tcl flow/scripts/part_pdn.tcl FORCE
	$(write_stamp)

$(PART_STAMPS)/place.inputs: $(PART_STAMPS)/floorplan.done flow/btu_part/config.mk flow/scripts/part_pins.tcl \
		flow/scripts/scan_stitch.tcl flow/scripts/scan_lib.tcl flow/scripts/place_reserve.tcl \
		flow/scripts/place_release.tcl FORCE
	$(write_stamp)

$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.inputs
	$(PART_FLOW) clean_synth
	$(PART_FLOW) synth
	sha256sum $(PART_RESULTS)/1_synth.odb > $@

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.inputs
	$(PART_FLOW) clean_floorplan
	$(PART_FLOW) do-floorplan
	sha256sum $(PART_RESULTS)/2_floorplan.odb > $@

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.inputs
	$(PART_FLOW) clean_place
	$(PART_FLOW) do-place
	sha256sum $(PART_RESULTS)/3_place.odb > $@

$(PART_STAMPS)/cts.inputs: $(PART_STAMPS)/place.done flow/btu_part/config.mk flow/scripts/cts_pre.tcl \
		flow/scripts/cts_post.tcl flow/scripts/clock_leaves.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_lib.tcl \
		flow/scripts/hold_cells.tcl sdc/btu_part_flow.sdc FORCE
	$(write_stamp)

$(PART_STAMPS)/grt.inputs: $(PART_STAMPS)/cts.done flow/btu_part/config.mk flow/scripts/grt_pre.tcl \
		flow/scripts/hold_cells.tcl FORCE
	$(write_stamp)

$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.inputs
	$(PART_FLOW) clean_cts
	$(PART_FLOW) do-cts
	sha256sum $(PART_RESULTS)/4_cts.odb > $@

# Global and detailed routing are stamped apart, so that a global route can be judged before the long run.
$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.inputs
	$(PART_FLOW) clean_route
	$(PART_FLOW) do-grt
	sha256sum $(PART_RESULTS)/5_1_grt.odb > $@

$(PART_STAMPS)/route.done: $(PART_STAMPS)/grt.done
	$(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	sha256sum $(PART_RESULTS)/5_route.odb > $@

$(PART_STAMPS)/final.done: $(PART_STAMPS)/route.done
	$(PART_FLOW) clean_finish
	$(PART_FLOW) do-finish
	$(PART_FLOW) do-gds
	sha256sum $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds > $@

# ECO
# The routed partition's last setup and hold misses are mended by threshold-voltage swaps (eco_vt.tcl), which
# keep every cell's outline and wires, and the misses that no swap mends by new and resized cells, whose nets
# are routed again (eco_route.tcl). The result goes into the flow variant 'eco', which gets its own final
# report (extraction, netlist, SPEF) and GDS; sign-off and the top read that variant.
$(PART_STAMPS)/eco.inputs: $(PART_STAMPS)/final.done flow/btu_part/config.mk flow/eco.mk \
		flow/scripts/eco_vt.tcl flow/scripts/eco_route.tcl flow/scripts/clock_leaves.tcl flow/scripts/read_spef_flat.tcl \
		flow/scripts/routing_layers.tcl flow/scripts/supply_connect.tcl flow/scripts/route_drc.tcl \
		flow/scripts/eco_droute.tcl flow/scripts/copy_guides.tcl sdc/btu_part_func.sdc FORCE
	$(write_stamp)

# Each round of an ECO has a stamp of its own and leaves a copy of the variant's results (eco_rounds/N), from
# which the next round starts. A round that was stopped, in this session or an earlier one, starts again from
# the copy of the round before it, not from a folder that it had half rewritten.
# eco_round_start RESULTS ROUNDS PREVIOUS: the variant's results as the previous round left them, or an empty
# folder for the first round (PREVIOUS empty).
define eco_round_start
	rm -rf $(1)
	$(if $(3),cp -a $(2)/$(3) $(1),mkdir -p $(1))
endef

# eco_round_end RESULTS ROUNDS N: the copy that round N+1 starts from, then the stamp.
define eco_round_end
	rm -rf $(2)/$(3)
	mkdir -p $(2)
	cp -a $(1) $(2)/$(3)
	sha256sum $(1)/6_final.odb > $@
endef

PART_ECO_ROUNDS := $(PART_WORK)/eco_rounds
PART_ECO_FLOW = $(PART_FLOW) FLOW_VARIANT=eco

# The routed rounds route the whole partition again from the kept global-route guides, in sessions of their
# own (eco_droute.tcl with BTU_ECO_REROUTE_ALL, as the top's rounds do), with a new session after a DRT-1231.
# Routed around the kept wires, the clean build's first round stalled at 2,143 violations with the neighbours'
# nets and at 3,229 without them, where the base route of the same placement ended at none.
# The route needs about 29 GB, so no other detailed route runs beside it, and it runs at a pinned
# PART_ECO_ROUTE_CORES threads instead of FLOW_CORES: the router's result depends on the thread count, so a
# rebuild at the same count repeats it.
# A repair session that changed no cell and no net leaves the last route's wires (eco_droute.tcl).
PART_ECO_ROUTE_CORES := 14
define part_eco_route
	rm -f $(PART_ECO_RESULTS)/eco_access.txt
	ok=0; for try in 1 2 3; do \
		if $(PART_ECO_FLOW) NUM_CORES=$(PART_ECO_ROUTE_CORES) BTU_ECO_REROUTE_ALL=1 RUN_SCRIPT=$(abspath flow/scripts/eco_droute.tcl) \
			RUN_LOG_NAME_STEM=6_0_eco_droute$(1)_$$try run; then ok=1; break; fi; \
	done; test $$ok = 1
endef

# Round 1: swaps, then new and resized cells, and the route. Its swaps put no flop on trial: hundreds of
# endpoints are then within the margin, each trial reads the extraction again, and hold buffers follow in the
# same round.
$(PART_STAMPS)/eco1.done: $(PART_STAMPS)/eco.inputs
	$(call eco_round_start,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),)
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_FLOP_TRIALS=0 BTU_ECO_SOURCE=$(PART_RESULTS) \
		BTU_ECO_SDC=$(abspath sdc/btu_part_func.sdc) RUN_SCRIPT=$(abspath flow/scripts/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_SPLIT=1 BTU_ECO_SOURCE=$(PART_RESULTS) \
		RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route run
	$(call part_eco_route,)
	cp $(PART_RESULTS)/scan_chains.txt $(PART_ECO_RESULTS)/
	$(PART_ECO_FLOW) do-6_report
	$(call eco_round_end,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),1)

# Round 2: swaps on the routed ECO, with its own extraction. The new cells' hold was repaired on estimated
# wires, and three endpoints came out up to 5.1 ps short at FF.
$(PART_STAMPS)/eco2.done: $(PART_STAMPS)/eco1.done
	$(call eco_round_start,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),1)
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_SOURCE=$(PART_ECO_RESULTS) \
		BTU_ECO_SDC=$(abspath sdc/btu_part_func.sdc) RUN_SCRIPT=$(abspath flow/scripts/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt2 run
	$(PART_ECO_FLOW) do-6_report
	$(call eco_round_end,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),2)

# Round 3: a second routed round on the ECO's own extraction. The first round moved registers off a gated
# branch's trunk, whose rerouted wire then delayed one leaf by 87 ps; hold repair had run on the estimated
# wires, and 68 endpoints came out up to 9.7 ps short at FF. The round's structural steps find nothing left to
# do.
$(PART_STAMPS)/eco3.done: $(PART_STAMPS)/eco2.done
	$(call eco_round_start,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),2)
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_SPLIT=1 BTU_ECO_SOURCE=$(PART_ECO_RESULTS) \
		RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route2 run
	$(call part_eco_route,2)
	$(PART_ECO_FLOW) do-6_report
	$(call eco_round_end,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),3)

# Round 4: a last round of swaps on that extraction. The second route left one endpoint 0.1 ps short at FF,
# behind a hold buffer and an inverter already in the slowest flavour; its launching flop is slowed on trial.
$(PART_STAMPS)/eco4.done: $(PART_STAMPS)/eco3.done
	$(call eco_round_start,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),3)
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_SOURCE=$(PART_ECO_RESULTS) \
		BTU_ECO_SDC=$(abspath sdc/btu_part_func.sdc) RUN_SCRIPT=$(abspath flow/scripts/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt3 run
	$(PART_ECO_FLOW) do-6_report
	$(call eco_round_end,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),4)

# Round 5: slew on the fourth round's extraction (eco_slew.tcl, as the top's third round). After round 4 the
# sign-off read 15 pins over 320 ps at FF, up to 333.4 ps, all loads of one 53-pin net behind a BUFx16f
# (net13811, from u_core.dihedral_phase[4]) whose far end is set by the wire; at TT the same pin read 312 ps.
# Nets with a load over 290 ps at either corner are cut into clusters of at most 12 loads, or get a repeater
# halfway. The same sign-off read 13 clock pins over 60 ps at TT, up to 76.8 ps, on one leaf whose buffer stood
# 39.8 um from its registers: a leaf buffer more than 50 um from its farthest register and 30 um from their
# centroid moves to that centroid (eco_slew.tcl). Hold is then repaired, and the whole partition is routed
# again from the guides, as in rounds 1 and 3. Routed around the kept wires in the repair session instead, the
# 22 changed cells' nets and those of their 764 neighbours within 1 um (1,415 nets) went from 6,623 to 7,432
# violations over the router's first two passes. The step's script is an input of this round alone, so that
# the first four rounds stand.
$(PART_STAMPS)/eco5.inputs: $(PART_STAMPS)/eco4.done flow/scripts/eco_slew.tcl FORCE
	$(write_stamp)

$(PART_STAMPS)/eco5.done: $(PART_STAMPS)/eco5.inputs
	$(call eco_round_start,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),4)
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_SPLIT=1 BTU_ECO_SLEW_TARGET=290 BTU_ECO_SLEW_CLUSTER=12 \
		BTU_ECO_LEAF_REACH=50 BTU_ECO_LEAF_OFFSET=30 BTU_ECO_SOURCE=$(PART_ECO_RESULTS) \
		RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route_slew run
	$(call part_eco_route,3)
	$(PART_ECO_FLOW) do-6_report
	$(call eco_round_end,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),5)

# Round 6: swaps on round 5's extraction, as round 4 after round 3. Round 5's route (0 violations after its
# passes) left one endpoint 1.9 ps short of setup at SS and hold at +1.8 ps with the functional SDC.
$(PART_STAMPS)/eco.done: $(PART_STAMPS)/eco5.done
	$(call eco_round_start,$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS),5)
	$(PART_ECO_FLOW) $(PART_ECO_ARGS) BTU_ECO_SOURCE=$(PART_ECO_RESULTS) \
		BTU_ECO_SDC=$(abspath sdc/btu_part_func.sdc) RUN_SCRIPT=$(abspath flow/scripts/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt4 run
	$(PART_ECO_FLOW) do-6_report
	$(PART_ECO_FLOW) do-gds
	sha256sum $(PART_ECO_RESULTS)/6_final.odb $(PART_ECO_RESULTS)/6_final.gds > $@

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-eco
part-synth: $(PART_STAMPS)/synth.done
part-floorplan: $(PART_STAMPS)/floorplan.done
part-place: $(PART_STAMPS)/place.done
part-cts: $(PART_STAMPS)/cts.done
part-grt: $(PART_STAMPS)/grt.done
part-route: $(PART_STAMPS)/route.done
part-final: $(PART_STAMPS)/final.done
part-eco: $(PART_STAMPS)/eco.done

# PARTITION VIEWS
# The top reads the partition through an abstract LEF and a Liberty view of each corner, written one corner a
# session (write_views.tcl). The views of the routed partition serve the top from its floorplan on. Synthesis
# of the top needs only the partition's ports, so it reads views of the placed partition, and CI never waits
# for the partition to be routed.
PART_VIEWS := $(PART_WORK)/views
PART_PLACE_VIEWS := $(PART_WORK)/views_place
VIEW_NAMES := btu_part.lef $(foreach corner,slow fast typical,btu_part_$(corner).lib)
# The routed views also give the partition's mean register latency at each corner, which the top's tree meets.
PART_VIEW_FILES := $(addprefix $(PART_VIEWS)/,$(VIEW_NAMES) $(foreach corner,slow fast typical,btu_part_$(corner).latency))
PART_PLACE_VIEW_FILES := $(addprefix $(PART_PLACE_VIEWS)/,$(VIEW_NAMES))

# write_views ODB SPEF CLOCK_TREE FOLDER [LEVEL]
define write_views
	@mkdir -p $(4)
	$(if $(5),$(TOP_FLOW),$(PART_FLOW)) vars
	for corner in slow fast typical; do \
		FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_CELL=$(or $(5),btu_part) \
		VIEW_VARS=$(if $(5),$(TOP_WORK)/objects/asap7/btu/base,$(PART_WORK)/objects/asap7/btu_part/base)/vars.tcl \
		VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_CLOCK_TREE=$(3) VIEW_DIR=$(4) \
		VIEW_SDC=$(abspath $(if $(5),sdc/btu_flow.sdc,sdc/btu_part_flow.sdc)) \
		openroad -exit -no_splash -threads $(FLOW_CORES) $(abspath flow/scripts/write_views.tcl) \
		> $(4)/write_views_$$corner.log 2>&1 || exit 1; \
	done
endef

$(PART_PLACE_VIEW_FILES) &: $(PART_STAMPS)/place.done flow/scripts/write_views.tcl sdc/btu_part_flow.sdc
	$(call write_views,$(PART_RESULTS)/3_place.odb,,0,$(PART_PLACE_VIEWS))

$(PART_VIEW_FILES) &: $(PART_STAMPS)/eco.done flow/scripts/write_views.tcl sdc/btu_part_flow.sdc
	$(call write_views,$(PART_FINAL)/6_final.odb,$(PART_FINAL)/6_final.spef,1,$(PART_VIEWS))

.PHONY: part-views part-place-views
part-views: $(PART_VIEW_FILES)
part-place-views: $(PART_PLACE_VIEW_FILES)

# TOP
# Synthesis writes only the netlist, against the placed views. The database is made from it with the routed
# views' LEF at the floorplan stage.
$(TOP_STAMPS)/synth.inputs: $(TOP_RTL_FILES) flow/btu/config.mk sdc/btu_flow.sdc FORCE
	$(write_synth_stamp)

# The top's outline is computed from the partition's settings.
$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.done $(PART_VIEW_FILES) flow/btu/config.mk \
		flow/btu_part/config.mk flow/scripts/scan_swap.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl FORCE
	$(write_stamp)

# Placement, the tree and global routing time the partitions by their Liberty views, so each stage of the top
# depends on the views' content, not only the floorplan, which a change of timing alone leaves the same.
$(TOP_STAMPS)/place.inputs: $(TOP_STAMPS)/floorplan.done $(PART_VIEW_FILES) flow/btu/config.mk flow/scripts/top_pins.tcl \
		flow/scripts/top_ring.tcl flow/scripts/top_resize_pre.tcl flow/scripts/band_fence.tcl flow/scripts/scan_stitch.tcl \
		flow/scripts/scan_lib.tcl FORCE
	$(write_stamp)

$(TOP_STAMPS)/cts.inputs: $(TOP_STAMPS)/place.done flow/btu/config.mk flow/scripts/top_cts_pre.tcl \
		flow/scripts/band_fence.tcl flow/scripts/cts_pre.tcl \
		flow/scripts/cts_post.tcl flow/scripts/cts_post_top.tcl flow/scripts/clock_leaves.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_lib.tcl flow/scripts/hold_cells.tcl sdc/btu_flow.sdc \
		$(PART_VIEW_FILES) FORCE
	$(write_stamp)

$(TOP_STAMPS)/grt.inputs: $(TOP_STAMPS)/cts.done $(PART_VIEW_FILES) flow/btu/config.mk flow/scripts/top_grt_pre.tcl \
		flow/scripts/top_grt_post.tcl flow/scripts/band_fence.tcl FORCE
	$(write_stamp)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs | $(PART_PLACE_VIEW_FILES)
	$(TOP_FLOW) PART_VIEWS=$(PART_PLACE_VIEWS) clean_synth
	$(TOP_FLOW) PART_VIEWS=$(PART_PLACE_VIEWS) do-yosys-canonicalize
	$(TOP_FLOW) PART_VIEWS=$(PART_PLACE_VIEWS) do-yosys
	sha256sum $(TOP_NETLIST) > $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs
	$(TOP_FLOW) clean_floorplan
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	$(TOP_FLOW) do-1_synth
	$(TOP_FLOW) do-floorplan
	sha256sum $(TOP_RESULTS)/2_floorplan.odb > $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place
	sha256sum $(TOP_RESULTS)/3_place.odb > $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts
	sha256sum $(TOP_RESULTS)/4_cts.odb > $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.inputs
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-grt
	sha256sum $(TOP_RESULTS)/5_1_grt.odb > $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	sha256sum $(TOP_RESULTS)/5_route.odb > $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	sha256sum $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds > $@

# The top's ECO starts with new and resized cells: its flow repairs no setup after global routing (its flow SDC
# times scan_en at speed), and the routed top missed setup in 'func' by up to 139 ps at SS on the streamer's
# paths. Swapping alone, with a session on the top's SPEF for each round, was too slow to serve. The repair
# session (eco_route.tcl) reads the functional SDC after the parasitics, as sign-off does, pads the feeds of
# partitions whose registers run early (first round only), repairs slew, setup and hold, and writes the
# database before routing. The route runs in a session of its own (eco_droute.tcl) from every net's guides:
# routed from the kept wires, it stopped twice on DRT-1231. A pin still without access lists its cell, whose
# nets lose their wires in the next of at most three sessions.
# The second round repairs on the first round's own extraction: the first left 21 pins over the slew limit, one
# scan-input path 3.2 ps short and the ring chains' scan outputs up to 37.7 ps short at SS (run top-eco-t4).
# Those two ports also get repeaters at a wider spacing (eco_repeat.tcl).
# The third round, after the partition's abstract is refreshed, cuts the nets whose slew on the extraction is
# over 270 ps (eco_slew.tcl): the second left 21 pins over 320 ps at SS, 18 on one 50-pin net and three ring
# legs between a stage and its first repeater (top-eco-t5). Its hold repair gives the partitions' clock pins
# 35 ps of hold uncertainty, since the partition's views read the top's paths into its input registers 25 ps
# better than flat timing does (-4.6 ps flat on top-eco-t5).
# Each round routes the whole top again from the guides, which took 2 h or more at 8 threads (the clean build's
# first detailed route: passes of 26, 39 and 28 minutes). It needs about 30 GB, so no other detailed route runs
# beside it, and its sessions run at a pinned TOP_ECO_ROUTE_CORES threads instead of FLOW_CORES: the router's
# result depends on the thread count, so a rebuild at the same count repeats it.
TOP_ECO_ROUTE_CORES := 12
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
define top_eco_route
	ok=0; for try in 1 2 3; do \
		if $(TOP_ECO_FLOW) NUM_CORES=$(TOP_ECO_ROUTE_CORES) BTU_ECO_REROUTE_ALL=1 RUN_SCRIPT=$(abspath flow/scripts/eco_droute.tcl) \
			RUN_LOG_NAME_STEM=6_0_eco_droute$(1)_$$try run; then ok=1; break; fi; \
	done; test $$ok = 1
endef

$(TOP_STAMPS)/eco.inputs: $(TOP_STAMPS)/final.done $(PART_VIEW_FILES) flow/btu/config.mk flow/eco.mk flow/scripts/eco_vt.tcl \
		flow/scripts/eco_route.tcl flow/scripts/eco_droute.tcl flow/scripts/eco_repeat.tcl \
		flow/scripts/eco_abstract.tcl flow/scripts/eco_slew.tcl flow/scripts/read_spef_flat.tcl flow/scripts/copy_guides.tcl flow/scripts/routing_layers.tcl flow/scripts/supply_connect.tcl \
		flow/scripts/route_drc.tcl flow/scripts/clock_leaves.tcl flow/scripts/band_fence.tcl sdc/btu_func.sdc FORCE
	$(write_stamp)

TOP_ECO_ROUNDS := $(TOP_WORK)/eco_rounds

# Round 1: repair on the routed top, then its route.
$(TOP_STAMPS)/eco1.done: $(TOP_STAMPS)/eco.inputs
	$(call eco_round_start,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS),)
	$(TOP_ECO_FLOW) $(TOP_ECO_ARGS) BTU_ECO_FIRST=1 BTU_ECO_REPAIR_SETUP=1 BTU_ECO_PART_BALANCE=1 \
		BTU_ECO_SPLIT=1 BTU_ECO_SDC_LATE=1 BTU_ECO_SOURCE=$(TOP_RESULTS) BTU_ECO_SDC=$(abspath sdc/btu_func.sdc) \
		RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route run
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/
	$(call top_eco_route,)
	$(TOP_ECO_FLOW) do-6_report
	$(call eco_round_end,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS),1)

# Round 2, on the first round's extraction, then the routed top read again with the partition's current
# abstract (eco_abstract.tcl). It starts by hanging registers far from their clock leaf on a near one
# (eco_clock_sinks.tcl): the clean build's tree left u_ring/ring_out[0] on a leaf 436 um away, and the first
# round's repair could not mend its scan hop to scan_out[21] (-208 ps at SS). The step's script is an input of
# this round alone, so that the first round stands.
$(TOP_STAMPS)/eco2.inputs: $(TOP_STAMPS)/eco1.done flow/scripts/eco_clock_sinks.tcl FORCE
	$(write_stamp)

$(TOP_STAMPS)/eco2.done: $(TOP_STAMPS)/eco2.inputs
	$(call eco_round_start,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS),1)
	$(TOP_ECO_FLOW) RUN_SCRIPT=$(abspath flow/scripts/eco_clock_sinks.tcl) RUN_LOG_NAME_STEM=6_0_eco_clock_sinks run
	$(TOP_ECO_FLOW) $(TOP_ECO_ARGS) BTU_ECO_REPAIR_SETUP=1 BTU_ECO_SPLIT=1 BTU_ECO_SDC_LATE=1 \
		BTU_ECO_SOURCE=$(TOP_ECO_RESULTS) RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_route2 run
	$(TOP_ECO_FLOW) BTU_ECO_REPEAT_PORTS="scan_out[21] scan_out[22]" BTU_ECO_REPEAT_SPACING=125 \
		BTU_ECO_REPEAT_CELL=BUFx12f_ASAP7_75t_SL RUN_SCRIPT=$(abspath flow/scripts/eco_repeat.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_repeat run
	rm -f $(TOP_ECO_RESULTS)/eco_access.txt
	$(call top_eco_route,2)
	$(TOP_ECO_FLOW) BTU_ABSTRACT_STEP=write RUN_SCRIPT=$(abspath flow/scripts/eco_abstract.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_abstract_write run
	$(TOP_ECO_FLOW) BTU_ABSTRACT_STEP=read RUN_SCRIPT=$(abspath flow/scripts/eco_abstract.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_abstract_read run
	$(TOP_ECO_FLOW) do-6_report
	$(call eco_round_end,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS),2)

# Round 3, on the second round's extraction (eco.mk, TOP_ECO_ROUND3_ARGS). It starts with hold on the paths from
# the partitions' outputs (eco_part_hold.tcl), read with an early derate of 0.91 on the partitions' arcs: after
# the second round, flat timing missed hold by 4.4 ps at FF and SS on top registers fed by u_part3's outputs,
# where the partition's view gave +7.2 ps; the view's arc with that derate gives what flat timing gives. The
# step's script is an input of this round alone, so that the first two rounds stand.
TOP_ECO_PART_EARLY_DERATE := 0.91
$(TOP_STAMPS)/eco3.inputs: $(TOP_STAMPS)/eco2.done flow/scripts/eco_part_hold.tcl FORCE
	$(write_stamp)

$(TOP_STAMPS)/eco3.done: $(TOP_STAMPS)/eco3.inputs
	$(call eco_round_start,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS),2)
	$(TOP_ECO_FLOW) $(TOP_ECO_ARGS) BTU_ECO_PART_EARLY_DERATE=$(TOP_ECO_PART_EARLY_DERATE) \
		BTU_ECO_SOURCE=$(TOP_ECO_RESULTS) RUN_SCRIPT=$(abspath flow/scripts/eco_part_hold.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_part_hold run
	$(TOP_ECO_FLOW) $(TOP_ECO_ARGS) $(TOP_ECO_ROUND3_ARGS) BTU_ECO_REPAIR_SETUP=1 BTU_ECO_SPLIT=1 \
		BTU_ECO_SDC_LATE=1 BTU_ECO_SOURCE=$(TOP_ECO_RESULTS) RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) \
		RUN_LOG_NAME_STEM=6_0_eco_route3 run
	rm -f $(TOP_ECO_RESULTS)/eco_access.txt
	$(call top_eco_route,3)
	$(TOP_ECO_FLOW) do-6_report
	$(TOP_ECO_FLOW) do-gds
	$(call eco_round_end,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS),3)

# The round that took ring wires off the partitions (eco_ring_wires.tcl, a whole-top route of its own) is not
# part of the build: global routing now closes the gcell column across each upper partition's west and east
# edge under the band (top_grt_pre.tcl), through which a route of the earlier RTL took two ring legs 0.3 um
# over u_part1. The script stays in the tree and runs as the top's fourth round at commit 58a0b17; the
# floorplan check reads every ring wire of the routed top.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco3.done
	sha256sum $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds > $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top-eco: $(TOP_STAMPS)/eco.done

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan check-floorplan-part check-floorplan-top
check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: $(PART_STAMPS)/place.done
	CHECK_LEVEL=btu_part CHECK_ODB=$(PART_RESULTS)/3_place.odb CHECK_CONFIG=flow/btu_part/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_STAMPS)/place.done
	CHECK_LEVEL=btu CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/btu/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/save_picture.tcl < /dev/null

$(PART_WORK)/btu_part_place.png: $(PART_STAMPS)/place.done flow/scripts/save_picture.tcl
	PICTURE_ODB=$(PART_RESULTS)/3_place.odb PICTURE_PNG=$@ $(PICTURE) > $(PART_WORK)/picture.log 2>&1

$(TOP_WORK)/btu_place.png: $(TOP_STAMPS)/place.done flow/scripts/save_picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$@ $(PICTURE) > $(TOP_WORK)/picture.log 2>&1

$(PART_WORK)/btu_part_route.png: $(PART_STAMPS)/eco.done flow/scripts/save_picture.tcl
	PICTURE_ODB=$(PART_FINAL)/6_final.odb PICTURE_PNG=$@ $(PICTURE) > $(PART_WORK)/picture_route.log 2>&1

$(TOP_WORK)/btu_route.png: $(TOP_STAMPS)/eco.done flow/scripts/save_picture.tcl
	PICTURE_ODB=$(TOP_FINAL)/6_final.odb PICTURE_PNG=$@ $(PICTURE) > $(TOP_WORK)/picture_route.log 2>&1

.PHONY: pictures route-pictures
pictures: $(PART_WORK)/btu_part_place.png $(TOP_WORK)/btu_place.png
route-pictures: $(PART_WORK)/btu_part_route.png $(TOP_WORK)/btu_route.png
