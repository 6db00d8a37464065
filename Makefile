SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4
SIGNOFF := signoff run -j $(SIGNOFF_CORES)

.PHONY: all test model-check lookup bench bench-part bench-top mutants early memory-check clean

all: test

include flow/flow.mk

# CI
# The README's test command. It runs the benches, mutants, the lookup unit bench, the partition's flow through
# global placement, the early constraint runs and the floorplan and scan check.
test: model-check bench mutants lookup part-place top-synth memory-check early check-floorplan-part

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

# OWN CHECKS
memory-check: part-synth top-synth
	python3 scripts/check_memories.py $(PART_NETLIST) --expect 8
	python3 scripts/check_memories.py $(TOP_NETLIST) --expect 12

# CONSTRAINTS BEFORE ROUTING
early: part-place top-synth
	$(SIGNOFF) signoff/btu_part.toml --early $(PART_RESULTS)/3_place.odb --out build/signoff/btu_part.early
	$(SIGNOFF) signoff/btu.toml --early $(TOP_NETLIST) --out build/signoff/btu.early

clean:
	rm -rf build/*
