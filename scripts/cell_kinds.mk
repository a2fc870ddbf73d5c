# ============================================================================
# cell_kinds.mk : cell counts by kind of both levels
# ============================================================================

BUILD         ?= build
CELLS_DIR     ?= $(BUILD)/cells
CELLS_SLICE   ?= $(BUILD)/rns_slice/results/asap7/rns_slice/base
CELLS_TOP     ?= $(BUILD)/rns_top/results/asap7/rns_top/base
CELLS_RUN     ?= openroad -no_init -threads 1 -exit

.PHONY: cell-kinds

# Arguments: results folder, level
cell_kinds = rm -f $(CELLS_DIR)/$(2).txt; \
  RNS_SYNTH_ODB=$(1)/1_synth.odb RNS_ROUTED_ODB=$(1)/6_final.odb RNS_REPORT=$(CELLS_DIR)/$(2).txt \
  $(CELLS_RUN) scripts/cell_kinds.tcl > $(CELLS_DIR)/$(2).log 2>&1

# ---------------------------------------------------------------- cell kinds
# Both levels run even when the first fails, and the target fails at the end
cell-kinds:
	mkdir -p $(CELLS_DIR)
	status=0; \
	$(call cell_kinds,$(CELLS_SLICE),rns_slice) || status=1; \
	$(call cell_kinds,$(CELLS_TOP),rns_top) || status=1; \
	cat $(CELLS_DIR)/rns_slice.txt $(CELLS_DIR)/rns_top.txt 2>/dev/null; \
	grep -hE "^(CELL KINDS FAIL|Error)" $(CELLS_DIR)/rns_slice.log $(CELLS_DIR)/rns_top.log; \
	exit $$status
