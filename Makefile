# ============================================================================
# Makefile : builds, checks and sign-off of the remote node server
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
SIGNOFF ?= signoff
JOBS    ?= 4

export TMPDIR := /tmp

.PHONY: all test bench mutants early model clean
.PHONY: slice-synth slice-floorplan slice-place slice-views check-floorplan
.PHONY: top-synth top-floorplan top-place

all: test

# ---------------------------------------------------------------- CI
# The test command: sources, bench and mutants of both levels, the slice
# through placement with its floorplan check, and early sign-off of both levels.
test:
	./.ci/run

# ---------------------------------------------------------------- function
bench:
	$(SIGNOFF) run signoff/rns_slice.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_slice
	$(SIGNOFF) run signoff/rns_top.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top

mutants:
	$(SIGNOFF) run signoff/rns_slice.toml -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_slice
	$(SIGNOFF) run signoff/rns_top.toml -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_top

# Murphi models of the combining protocol (Debian package rumur), outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

# ---------------------------------------------------------------- flow
slice-synth slice-floorplan slice-place slice-views check-floorplan top-synth top-floorplan top-place:
	$(MAKE) -C flow $@

# ---------------------------------------------------------------- early sign-off
early: slice-place top-synth
	$(SIGNOFF) run signoff/rns_slice.toml -j $(JOBS) --early $(BUILD)/rns_slice/results/asap7/rns_slice/base/3_place.odb
	$(SIGNOFF) run signoff/rns_top.toml -j $(JOBS) --early $(BUILD)/rns_top/results/asap7/rns_top/base/1_2_yosys.v

# ---------------------------------------------------------------- own checks
# Scan shift through every chain, the clamp check and the four-state power
# cycle, each with its failing case.
include scripts/checks.mk

# Flat timing across both levels, the IR drop split by level and the targets
# that sign-off does not measure, each with its failing case
include scripts/signoff_scripts.mk

# Hand-off views of both levels, and the UPF check with its failing case
include scripts/handoff.mk

# Cell counts of both levels by kind, after synthesis and after routing
include scripts/cell_kinds.mk

# ---------------------------------------------------------------- sign-off
# Both levels from their sources to GDS, each signed off in full, then the
# project's own scripts on the final netlists, outside CI. The top's flow
# runs beside the slice's sign-off, and the own scripts beside the top's.
# It fails unless both levels give SIGNOFF PASS and every script passes;
# build/signoff_run/summary.txt holds the verdicts and the wall time of
# every step.
.PHONY: signoff
signoff:
	scripts/signoff_run.sh

clean:
	rm -rf $(BUILD)/*
