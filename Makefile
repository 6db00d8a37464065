SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4
SIGNOFF := signoff run -j $(SIGNOFF_CORES)

.PHONY: all test model-check lookup bench bench-part bench-top mutants early memory-check four-state check-vt-part check-vt-top figures clean

all: test

include flow/flow.mk

# CI
# The README's test command. It runs the benches, mutants, the lookup unit bench, the partition's flow through
# global placement, the early constraint runs and the floorplan and scan check.
test: model-check bench mutants lookup part-place top-synth memory-check early check-floorplan-part check-vt-part four-state

# MODEL
model-check:
	python3 model/test_btu_term.py

# FUNCTION
bench: bench-part bench-top

bench-part:
	$(SIGNOFF) signoff/btu_part.toml --only lock,design,bench --out build/signoff/btu_part.bench

bench-top:
	$(SIGNOFF) signoff/btu.toml --only lock,design,bench --out build/signoff/btu.bench

mutants:
	$(SIGNOFF) signoff/btu_part.toml --only mutants --out build/signoff/btu_part.mutants
	$(SIGNOFF) signoff/btu.toml --only mutants --out build/signoff/btu.mutants

lookup:
	scripts/lookup_tb.sh

four-state:
	scripts/four_state.sh

# OWN CHECKS
memory-check: part-synth top-synth
	python3 scripts/check_memories.py $(PART_NETLIST) --expect 8
	python3 scripts/check_memories.py $(TOP_NETLIST) --expect 12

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
# hand-off views. It goes on past a failing step (-k), so that one run reports every miss.
.PHONY: signoff signoff-part signoff-top own-checks final-checks-part final-checks-top scan-shift flat-timing scan-timing handoff

signoff:
	$(MAKE) -k signoff-part signoff-top own-checks handoff

signoff-part: part-final
	$(SIGNOFF) signoff/btu_part.toml --out build/signoff/btu_part

signoff-top: top-final
	$(SIGNOFF) signoff/btu.toml --out build/signoff/btu

own-checks: memory-check four-state final-checks-part final-checks-top scan-shift flat-timing scan-timing

# Scan chains flushed on the routed netlists, the top's through the partitions.
scan-shift: part-final top-final
	scripts/scan_shift.py btu_part $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/scan_chains.txt
	scripts/scan_shift.py btu $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/scan_chains.txt \
		--part-odb $(PART_RESULTS)/6_final.odb --part-chains $(PART_RESULTS)/scan_chains.txt

# The whole block in sta: both levels' routed netlists and SPEF, func and shift, slow and fast.
flat-timing: part-final top-final
	FLAT_OUT=build/flat_timing/final scripts/flat_timing.sh
	! grep "NOT MET" build/flat_timing/final/summary.txt

# Review row S1: scan paths through gated registers, with the shift clocks and scan_en free.
scan-timing: part-final top-final
	FLAT_OUT=build/flat_timing/scan FLAT_MODES=scan scripts/flat_timing.sh
	! grep "NOT MET" build/flat_timing/scan/summary.txt

final-checks-part: part-final
	CHECK_LEVEL=btu_part CHECK_ODB=$(PART_RESULTS)/6_final.odb CHECK_CONFIG=flow/btu_part/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl
	CHECK_ODB=$(PART_RESULTS)/6_final.odb openroad -exit -no_splash scripts/check_vt_share.tcl

final-checks-top: top-final
	CHECK_LEVEL=btu CHECK_ODB=$(TOP_RESULTS)/6_final.odb CHECK_CONFIG=flow/btu/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_splash scripts/check_vt_share.tcl

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty of three corners, netlist, SPEF and SDC of each level.
HANDOFF := build/handoff
TOP_VIEWS := $(TOP_WORK)/views

$(TOP_VIEWS)/btu.lef: $(TOP_STAMPS)/final.done flow/scripts/write_views.tcl sdc/btu_flow.sdc
	$(call write_views,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,1,$(TOP_VIEWS),btu)

handoff: $(PART_VIEW_FILES) $(TOP_VIEWS)/btu.lef
	mkdir -p $(HANDOFF)/btu_part $(HANDOFF)/btu
	cp $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef $(PART_VIEW_FILES) \
		$(HANDOFF)/btu_part/
	cp sdc/btu_part_func.sdc sdc/btu_part_shift.sdc $(HANDOFF)/btu_part/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/btu*.lib \
		$(TOP_VIEWS)/btu.lef $(HANDOFF)/btu/
	cp sdc/btu_func.sdc sdc/btu_shift.sdc $(HANDOFF)/btu/

# FIGURES
# The README's pictures are the flow's placement and final pictures, scaled down.
figures: pictures route-pictures
	mkdir -p doc/figures
	convert $(PART_WORK)/btu_part_place.png -resize 480x -colors 64 doc/figures/btu_part_place.png
	convert $(TOP_WORK)/btu_place.png -resize 640x -colors 64 doc/figures/btu_place.png
	convert $(PART_WORK)/btu_part_route.png -resize 640x -colors 64 doc/figures/btu_part_route.png
	convert $(TOP_WORK)/btu_route.png -resize 640x -colors 64 doc/figures/btu_route.png
