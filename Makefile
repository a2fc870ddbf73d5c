# ============================================================================
# Makefile : builds, checks and sign-off of the remote node server
# ============================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff

export TMPDIR := /tmp

.PHONY: all test bench early model slice-place check-floorplan signoff clean

all: test

# ---------------------------------------------------------------- CI
# The test command of the README: sources, bench, slice placement, early sign-off.
test:
	./.ci/run

# ---------------------------------------------------------------- function
bench:
	$(SIGNOFF) run signoff/rns_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench_slice
	$(SIGNOFF) run signoff/rns_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/*
