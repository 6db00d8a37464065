SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4
SIGNOFF := signoff run -j $(SIGNOFF_CORES)

.PHONY: all test model-check lookup bench bench-part bench-top mutants early memory-check memory-check-final \
	memory-check-case four-state check-vt-part check-vt-top figures clean

all: test

include flow/flow.mk

# CI
# The README's test command. It runs the benches, mutants, the lookup unit bench, the partition's flow through
# global placement, the early constraint runs and the floorplan and scan check, CI_JOBS targets at a time. The
# partition's flow leads the longest chain (flow, placed views, the top's synthesis, the early runs), so it comes
# first and places with CI_FLOW_CORES threads. Output is grouped by target, except the flow's own sub-makes.
CI_JOBS ?= 4
CI_FLOW_CORES ?= 8

# ORFS runs a stage's steps as goals of one sub-make, which a jobserver would start all at once, so every flow
# make runs with -j1.
PART_FLOW += -j1
TOP_FLOW += -j1

test:
	$(MAKE) -j$(CI_JOBS) --output-sync=target FLOW_CORES=$(CI_FLOW_CORES) ci-targets

.PHONY: ci-targets
ci-targets: part-place mutants bench model-check lookup four-state top-synth memory-check early check-floorplan-part \
	check-vt-part bench-lanes6 bench-late size-report

# MODEL
model-check:
	python3 model/test_btu_term.py

# FUNCTION
bench: bench-part bench-top

bench-part:
	$(SIGNOFF) signoff/btu_part.toml --only lock,design,bench --out build/signoff/btu_part.bench

bench-top:
	$(SIGNOFF) signoff/btu.toml --only lock,design,bench --out build/signoff/btu.bench

# The workload on a copy of the design with six lanes and their schedule, which the sign-off's own bench never sees.
.PHONY: bench-lanes6
bench-lanes6:
	scripts/bench_lanes.sh 6

# The reset sweep with synchronizers that resolve late, on internal signals that the sign-off bench never reads.
.PHONY: bench-late
bench-late:
	scripts/bench_late.sh

mutants:
	$(SIGNOFF) signoff/btu_part.toml --only mutants --out build/signoff/btu_part.mutants
	$(SIGNOFF) signoff/btu.toml --only mutants --out build/signoff/btu.mutants

lookup:
	scripts/lookup_tb.sh

four-state:
	scripts/four_state.sh

# OWN CHECKS
memory-check: part-synth top-synth memory-check-case
	python3 scripts/check_memories.py $(PART_NETLIST) --expect 8
	python3 scripts/check_memories.py $(TOP_NETLIST) --expect 12

memory-check-final: part-eco top-eco memory-check-case
	python3 scripts/check_memories.py $(PART_FINAL)/6_final.v --expect 8
	python3 scripts/check_memories.py $(TOP_FINAL)/6_final.v --expect 12

# The check must refuse each test netlist, both of which hold the withdrawn fakeram_256x128, and say why.
memory-check-case:
	@mkdir -p build/own_checks/memory_case
	for netlist in tests/cases/memcheck/withdrawn_shape.v tests/cases/memcheck/withdrawn_shape_routed.v; do \
		log=build/own_checks/memory_case/$$(basename $$netlist .v).log; \
		if python3 scripts/check_memories.py $$netlist --expect 3 > $$log 2>&1; then \
			echo "FAIL the memory check passed $$netlist"; exit 1; \
		fi; \
		grep "fakeram_256x128 is not a shape of the release" $$log || { cat $$log; exit 1; }; \
	done

# The plan's size tables (Levels): cells by kind and by unit of both synthesized levels.
.PHONY: size-report
size-report: part-synth top-synth
	python3 scripts/synth_size.py $(PART_WORK)/reports/asap7/btu_part/base/synth_stat.txt $(PART_NETLIST) \
		$(TOP_WORK)/reports/asap7/btu/base/synth_stat.txt

check-vt-part: part-place
	CHECK_ODB=$(PART_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_vt_share.tcl

check-vt-top: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_vt_share.tcl

# CONSTRAINTS BEFORE ROUTING
early: part-place top-synth
	$(SIGNOFF) signoff/btu_part.toml --early $(PART_RESULTS)/3_place.odb --out build/signoff/btu_part.early
	$(SIGNOFF) signoff/btu.toml --early $(TOP_NETLIST) --out build/signoff/btu.early

clean:
	rm -rf build/*

# SIGN-OFF
# make signoff rebuilds both levels to GDS, runs the command at each level, the project's own checks and the
# hand-off views. It goes on past a failing step (-k), so that one run reports every miss. The top's run starts
# only after the partition's has ended: it judges each partition by the partition's own run and counts that
# run's power. Run beside it from the start, the top's run found no report of the partition's (levels: "no run
# of its own has judged this GDS") and recorded 95.1 mW against 350.6, the top without its four partitions.
.PHONY: signoff signoff-part signoff-top own-checks final-checks-part final-checks-top scan-shift flat-timing scan-timing handoff

signoff:
	$(MAKE) -k signoff-part own-checks handoff; part=$$?; $(MAKE) signoff-top; top=$$?; \
		test $$part = 0 && test $$top = 0

signoff-part: part-eco
	$(SIGNOFF) signoff/btu_part.toml --out build/signoff/btu_part

signoff-top: top-eco
	$(SIGNOFF) signoff/btu.toml --out build/signoff/btu

own-checks: memory-check memory-check-final four-state final-checks-part final-checks-top scan-shift flat-timing scan-timing

# Scan chains flushed on the routed netlists, the top's through the partitions.
scan-shift: part-eco top-eco
	scripts/scan_shift.py btu_part $(PART_FINAL)/6_final.odb $(PART_FINAL)/scan_chains.txt
	scripts/scan_shift.py btu $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/scan_chains.txt \
		--part-odb $(PART_FINAL)/6_final.odb --part-chains $(PART_FINAL)/scan_chains.txt

# The whole block in sta: both levels' routed netlists and SPEF, func and shift, slow and fast.
flat-timing: part-eco top-eco
	FLAT_OUT=build/flat_timing/final scripts/flat_timing.sh
	! grep "NOT MET" build/flat_timing/final/summary.txt

# Review row S1: scan paths through gated registers, with the shift clocks and scan_en free.
scan-timing: part-eco top-eco
	FLAT_OUT=build/flat_timing/scan FLAT_MODES=scan scripts/flat_timing.sh
	! grep "NOT MET" build/flat_timing/scan/summary.txt

final-checks-part: part-eco
	CHECK_LEVEL=btu_part CHECK_ODB=$(PART_FINAL)/6_final.odb CHECK_CONFIG=flow/btu_part/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl
	CHECK_ODB=$(PART_FINAL)/6_final.odb openroad -exit -no_splash scripts/check_vt_share.tcl

final-checks-top: top-eco
	CHECK_LEVEL=btu CHECK_ODB=$(TOP_FINAL)/6_final.odb CHECK_CONFIG=flow/btu/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl
	CHECK_ODB=$(TOP_FINAL)/6_final.odb openroad -exit -no_splash scripts/check_vt_share.tcl

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty of three corners, netlist, SPEF and the SDC of each mode and corner of each level. The
# mode's SDC counts port budgets from the tree's mean register arrival through the sign-off's own procedures, so
# write_handoff_sdc.tcl writes it again with plain numbers, one file per corner. A file is handed off only after a
# fresh session reading it finds the mode's own setup and hold slack at every endpoint (check_handoff_sdc.tcl).
HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_CORNERS := slow typical fast
HANDOFF_SCRIPTS := scripts/handoff_timing.tcl scripts/write_handoff_sdc.tcl scripts/check_handoff_sdc.tcl
TOP_VIEWS := $(TOP_WORK)/views
PART_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CHECKS)/btu_part/btu_part_$(mode)_$(corner).sdc))
TOP_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CHECKS)/btu/btu_$(mode)_$(corner).sdc))

$(TOP_VIEWS)/btu.lef: $(TOP_STAMPS)/eco.done flow/scripts/write_views.tcl sdc/btu_flow.sdc
	$(call write_views,$(TOP_FINAL)/6_final.odb,$(TOP_FINAL)/6_final.spef,1,$(TOP_VIEWS),btu)

# handoff_sdc LEVEL RESULTS VARS, for the target's stem MODE_CORNER
define handoff_sdc
	@mkdir -p $(dir $@)written
	FLOW_HOME=$(FLOW_HOME) HANDOFF_VARS=$(3) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
		HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=sdc/$(1)_$(firstword $(subst _, ,$*)).sdc \
		HANDOFF_OUT=$(dir $@)written/$(notdir $@) HANDOFF_RECORD=$(basename $@).slack \
		openroad -exit -no_splash -threads $(FLOW_CORES) scripts/write_handoff_sdc.tcl \
		> $(basename $@).write.log 2>&1 || { tail -n 5 $(basename $@).write.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) HANDOFF_VARS=$(3) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
		HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$(dir $@)written/$(notdir $@) \
		HANDOFF_RECORD=$(basename $@).slack \
		openroad -exit -no_splash -threads $(FLOW_CORES) scripts/check_handoff_sdc.tcl \
		> $(basename $@).check.log 2>&1 || { grep -E "^(FAIL|Error)" $(basename $@).check.log | head -n 20; exit 1; }
	grep -E "^(setup|hold|PASS)|endpoints compared" $(basename $@).check.log
	mv $(dir $@)written/$(notdir $@) $@
endef

$(HANDOFF_CHECKS)/btu_part/btu_part_%.sdc: $(PART_VIEW_FILES) $(HANDOFF_SCRIPTS) sdc/btu_part_func.sdc \
		sdc/btu_part_shift.sdc
	$(call handoff_sdc,btu_part,$(PART_FINAL),$(PART_WORK)/objects/asap7/btu_part/base/vars.tcl)

$(HANDOFF_CHECKS)/btu/btu_%.sdc: $(TOP_VIEWS)/btu.lef $(HANDOFF_SCRIPTS) sdc/btu_func.sdc sdc/btu_shift.sdc
	$(call handoff_sdc,btu,$(TOP_FINAL),$(TOP_WORK)/objects/asap7/btu/base/vars.tcl)

# The folder is written afresh, so that it holds exactly the views of the last build.
handoff: $(PART_VIEW_FILES) $(TOP_VIEWS)/btu.lef $(PART_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
	rm -rf $(HANDOFF)/btu_part $(HANDOFF)/btu
	mkdir -p $(HANDOFF)/btu_part $(HANDOFF)/btu
	cp $(PART_FINAL)/6_final.gds $(HANDOFF)/btu_part/btu_part.gds
	cp $(PART_FINAL)/6_final.v $(HANDOFF)/btu_part/btu_part.v
	cp $(PART_FINAL)/6_final.spef $(HANDOFF)/btu_part/btu_part.spef
	cp $(filter %.lef %.lib,$(PART_VIEW_FILES)) $(PART_HANDOFF_SDC) $(HANDOFF)/btu_part/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/btu/btu.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/btu/btu.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/btu/btu.spef
	cp $(TOP_VIEWS)/btu.lef $(TOP_VIEWS)/btu_slow.lib $(TOP_VIEWS)/btu_typical.lib $(TOP_VIEWS)/btu_fast.lib \
		$(TOP_HANDOFF_SDC) $(HANDOFF)/btu/
	ls -l $(HANDOFF)/btu_part $(HANDOFF)/btu

# FIGURES
# The README's pictures are the flow's placement and final pictures, scaled down.
figures: pictures route-pictures
	mkdir -p doc/figures
	convert $(PART_WORK)/btu_part_place.png -resize 480x -colors 64 doc/figures/btu_part_place.png
	convert $(TOP_WORK)/btu_place.png -resize 640x -colors 64 doc/figures/btu_place.png
	convert $(PART_WORK)/btu_part_route.png -resize 640x -colors 64 doc/figures/btu_part_route.png
	convert $(TOP_WORK)/btu_route.png -resize 640x -colors 64 doc/figures/btu_route.png
