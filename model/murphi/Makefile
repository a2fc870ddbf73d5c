# ============================================================================
# Makefile : build and run the Murphi models
# ============================================================================

BUILD    ?= ../../build/model
RUMUR    ?= rumur
CC       ?= cc
THREADS  := 4
LIMIT_S  := 300

MODELS   := rns_messages rns_pipeline
CHECKERS := $(MODELS:%=$(BUILD)/%)
LOGS     := $(MODELS:%=$(BUILD)/%.log)

.PHONY: all clean FORCE

all: $(LOGS)

# ---------------------------------------------------------------- generate
$(BUILD):
	mkdir -p $@

$(CHECKERS:%=%.c): $(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# ---------------------------------------------------------------- compile
$(CHECKERS): $(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# ---------------------------------------------------------------- check
# The checker exits non-zero on an invariant, assertion, deadlock, liveness
# or cover failure, and a run past the limit fails too. A failing log is kept
# for its counterexample trace.
$(LOGS): $(BUILD)/%.log: $(BUILD)/% FORCE
	timeout $(LIMIT_S) $< > $@ 2>&1 || { grep -A2 'error trace for' $@; tail -n 8 $@; exit 1; }
	grep -q 'No error found' $@
	grep -A2 'State Space Explored' $@ | tail -n 1

clean:
	rm -f $(CHECKERS) $(CHECKERS:%=%.c) $(LOGS)
