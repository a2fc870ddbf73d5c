# ============================================================================
# Makefile : slice and top runs of OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
ROOT      := $(abspath $(CURDIR)/..)
BUILD     := $(ROOT)/build
NUM_CORES := 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
             NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
SLICE      = $(ORFS) -C $(BUILD)/rns_slice DESIGN_CONFIG=$(CURDIR)/rns_slice/config.mk \
             WORK_HOME=$(BUILD)/rns_slice
TOP        = $(ORFS) -C $(BUILD)/rns_top DESIGN_CONFIG=$(CURDIR)/rns_top/config.mk \
             WORK_HOME=$(BUILD)/rns_top

SLICE_OUT := $(BUILD)/rns_slice/results/asap7/rns_slice/base
OPENROAD   = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-check
.PHONY: top-synth top-floorplan top-place clean-slice clean-top

$(BUILD)/rns_slice $(BUILD)/rns_top $(BUILD)/rns_slice/views:
	mkdir -p $@

# ============================================================================
# Slice
# ============================================================================

slice-synth: | $(BUILD)/rns_slice
	$(SLICE) synth
	cd $(BUILD)/rns_slice && RNS_ODB=$(SLICE_OUT)/1_synth.odb \
	  RNS_REPORT=$(BUILD)/rns_slice/units_synth.txt $(OPENROAD) $(CURDIR)/scripts/unit_report.tcl

slice-floorplan: slice-synth
	$(SLICE) floorplan

slice-place: slice-floorplan
	$(SLICE) place
	cd $(BUILD)/rns_slice && RNS_ODB=$(SLICE_OUT)/3_place.odb \
	  RNS_REPORT=$(BUILD)/rns_slice/units_place.txt $(OPENROAD) $(CURDIR)/scripts/unit_report.tcl

# Placed abstract for the top: one LEF and one Liberty a corner, each corner
# in a session of its own
VIEWS := $(BUILD)/rns_slice/views

slice-views: $(VIEWS)/rns_slice.lef

$(VIEWS)/rns_slice.lef: $(SLICE_OUT)/3_place.odb $(ROOT)/constraints/rns_slice.sdc | $(VIEWS)
	for corner in ss ff tt; do \
	  cd $(BUILD)/rns_slice && FLOW_HOME=$(FLOW_HOME) RNS_ROOT=$(ROOT) RNS_CORNER=$$corner \
	    RNS_ODB=$(SLICE_OUT)/3_place.odb RNS_VIEWS=$(VIEWS) $(OPENROAD) $(CURDIR)/scripts/slice_views.tcl \
	    > $(VIEWS)/views_$$corner.log || exit 1; \
	done

slice-check: check-floorplan

# ============================================================================
# Top
# ============================================================================

top-synth: $(VIEWS)/rns_slice.lef | $(BUILD)/rns_top
	$(TOP) synth

top-floorplan: top-synth
	$(TOP) floorplan

top-place: top-floorplan
	$(TOP) place

# ============================================================================
# Floorplan check and its failing case
# ============================================================================

.PHONY: check-floorplan
check-floorplan:
	cd $(ROOT) && RNS_ODB=$(SLICE_OUT)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	cd $(ROOT) && RNS_ODB=$(SLICE_OUT)/3_place.odb RNS_BAD_ODB=$(BUILD)/rns_slice/bad_rotated.odb \
	  $(OPENROAD) tests/cases/rotated_bank.tcl
	cd $(ROOT) && if RNS_ODB=$(BUILD)/rns_slice/bad_rotated.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/rns_slice/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a rotated bank"; exit 1; \
	else grep -q "FAIL orientation" $(BUILD)/rns_slice/check_bad.log && echo "check_floorplan rejects a rotated bank"; fi

clean-slice:
	rm -rf $(BUILD)/rns_slice

clean-top:
	rm -rf $(BUILD)/rns_top
