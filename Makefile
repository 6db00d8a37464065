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

# FIGURES
# The README's pictures are the flow's placement pictures, scaled down.
figures: pictures
	mkdir -p doc/figures
	convert $(PART_WORK)/btu_part_place.png -resize 480x -colors 64 doc/figures/btu_part_place.png
	convert $(TOP_WORK)/btu_place.png -resize 640x -colors 64 doc/figures/btu_place.png
