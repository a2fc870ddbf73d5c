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
TOP_OUT   := $(BUILD)/rns_top/results/asap7/rns_top/base
OPENROAD   = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-eco
.PHONY: slice-views slice-check slice-report
.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-route-eco top-eco top-views top-report top-clock
.PHONY: clean-slice clean-top

$(BUILD)/rns_slice $(BUILD)/rns_top $(BUILD)/rns_slice/views:
	mkdir -p $@

# ============================================================================
# Slice
# ============================================================================

# A kept build folder is reused stage by stage while its inputs keep their
# content, whatever their dates
STAMPS = python3 $(ROOT)/scripts/stage_stamps.py

slice-synth: | $(BUILD)/rns_slice
	$(STAMPS) rns_slice restore
	$(SLICE) synth
	$(STAMPS) rns_slice save
	cd $(BUILD)/rns_slice && RNS_ODB=$(SLICE_OUT)/1_synth.odb \
	  RNS_REPORT=$(BUILD)/rns_slice/units_synth.txt $(OPENROAD) $(CURDIR)/scripts/unit_report.tcl

slice-floorplan: slice-synth
	$(SLICE) floorplan
	$(STAMPS) rns_slice save

slice-place: slice-floorplan
	$(SLICE) place
	$(STAMPS) rns_slice save
	cd $(BUILD)/rns_slice && RNS_ODB=$(SLICE_OUT)/3_place.odb \
	  RNS_REPORT=$(BUILD)/rns_slice/units_place.txt $(OPENROAD) $(CURDIR)/scripts/unit_report.tcl

# The tree is balanced on a trial global route in a session of its own;
# the flow's global route then starts from the balanced database
slice-cts: slice-place
	$(SLICE) cts
	test $(SLICE_OUT)/4_2_balance.odb -nt $(SLICE_OUT)/4_1_cts.odb || \
	  { $(SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/cts_balance.tcl RUN_LOG_NAME_STEM=4_2_balance && \
	    test -s $(SLICE_OUT)/4_2_balance.odb -a $(SLICE_OUT)/4_2_balance.odb -nt $(SLICE_OUT)/4_1_cts.odb && \
	    cp $(SLICE_OUT)/4_2_balance.sdc $(SLICE_OUT)/4_cts.sdc && \
	    cp $(SLICE_OUT)/4_2_balance.odb $(SLICE_OUT)/4_cts.odb; }
	$(STAMPS) rns_slice save

slice-route: slice-cts
	$(SLICE) route
	$(STAMPS) rns_slice save

slice-finish: slice-route
	$(SLICE) finish
	$(STAMPS) rns_slice save

# Threshold-voltage swaps on the routed slice for its last timing misses,
# then the final report and the GDS again. The swaps run once per route.
slice-eco: slice-finish
	test $(SLICE_OUT)/6_0_eco.done -nt $(SLICE_OUT)/5_route.odb || \
	  { $(SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/final_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	    $(SLICE) do-6_report do-gds && touch $(SLICE_OUT)/6_0_eco.done; }
	$(STAMPS) rns_slice save

# Abstract for the top: one LEF and one Liberty a corner, each corner in a
# session of its own, from the routed slice with its extracted parasitics
# once it exists and from the placed slice before
VIEWS       := $(BUILD)/rns_slice/views
VIEW_SOURCE := $(firstword $(wildcard $(SLICE_OUT)/6_final.odb) $(SLICE_OUT)/3_place.odb)
VIEW_SPEF   := $(if $(findstring 6_final,$(VIEW_SOURCE)),$(SLICE_OUT)/6_final.spef)

slice-views: $(VIEWS)/rns_slice.lef

$(VIEWS)/rns_slice.lef: $(VIEW_SOURCE) $(VIEW_SPEF) $(ROOT)/constraints/rns_slice.sdc \
                        $(CURDIR)/scripts/slice_views.tcl | $(VIEWS)
	for corner in ss ff tt; do \
	  cd $(BUILD)/rns_slice && FLOW_HOME=$(FLOW_HOME) RNS_ROOT=$(ROOT) RNS_CORNER=$$corner \
	    RNS_ODB=$(VIEW_SOURCE) RNS_SPEF=$(VIEW_SPEF) RNS_VIEWS=$(VIEWS) \
	    $(OPENROAD) $(CURDIR)/scripts/slice_views.tcl > $(VIEWS)/views_$$corner.log || exit 1; \
	done

slice-check: check-floorplan

# Timing excerpt at SS in both modes and the picture of the placed slice
slice-report:
	cd $(BUILD)/rns_slice && for mode in func shift; do \
	  SIGNOFF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) RNS_ODB=$(SLICE_OUT)/3_place.odb \
	    RNS_SDC=$(ROOT)/constraints/rns_slice.sdc RNS_REPORT=$(BUILD)/rns_slice/timing_place_$$mode.txt \
	    $(OPENROAD) $(CURDIR)/scripts/timing_report.tcl > /dev/null || exit 1; \
	done
	cd $(BUILD)/rns_slice && RNS_ODB=$(SLICE_OUT)/3_place.odb RNS_BOXES=$(BUILD)/rns_slice/place_boxes.txt \
	  $(OPENROAD) $(CURDIR)/scripts/layout_boxes.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CURDIR)/scripts/layout_image.py \
	  -rd boxes=$(BUILD)/rns_slice/place_boxes.txt -rd out=$(BUILD)/rns_slice/rns_slice_place.png

# ============================================================================
# Top
# ============================================================================

# The views may come from another build of the slice: only a missing view
# is written here
top-synth: | $(BUILD)/rns_top
	test -f $(VIEWS)/rns_slice.lef || $(MAKE) slice-views
	$(STAMPS) rns_top restore
	$(TOP) synth
	$(STAMPS) rns_top save

# Timing excerpt at SS with the slice boundary paths, and the picture, of
# the placed database or of the one that TOP_STAGE names (6_final)
TOP_STAGE ?= 3_place

top-report:
	cd $(BUILD)/rns_top && for mode in func func_off; do \
	  SIGNOFF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) RNS_ODB=$(TOP_OUT)/$(TOP_STAGE).odb \
	    RNS_SDC=$(ROOT)/constraints/rns_top.sdc RNS_REPORT=$(BUILD)/rns_top/timing_$(TOP_STAGE)_$$mode.txt \
	    RNS_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(VIEWS)/rns_slice_ss.lib" \
	    RNS_BOUNDARY='u_slice*' $(OPENROAD) $(CURDIR)/scripts/timing_report.tcl > /dev/null || exit 1; \
	done
	cd $(BUILD)/rns_top && RNS_ODB=$(TOP_OUT)/$(TOP_STAGE).odb RNS_BOXES=$(BUILD)/rns_top/$(TOP_STAGE)_boxes.txt \
	  $(OPENROAD) $(CURDIR)/scripts/layout_boxes.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CURDIR)/scripts/layout_image.py \
	  -rd boxes=$(BUILD)/rns_top/$(TOP_STAGE)_boxes.txt -rd out=$(BUILD)/rns_top/rns_top_$(TOP_STAGE).png \
	  -rd aspect=0.55

# Top register latency against the slice pin arrival plus the view's
# internal latency, at SS and FF, on the tree before repair
top-clock:
	cd $(BUILD)/rns_top && for corner in ss ff; do \
	  FLOW_HOME=$(FLOW_HOME) RNS_ROOT=$(ROOT) RNS_CORNER=$$corner RNS_VIEWS=$(VIEWS) \
	    RNS_ODB=$(TOP_OUT)/4_1_pre_repair_hold_setup.odb RNS_REPORT=$(BUILD)/rns_top/clock_cts_$$corner.txt \
	    $(OPENROAD) $(CURDIR)/scripts/clock_report_top.tcl > /dev/null || exit 1; \
	done

top-floorplan: top-synth
	$(TOP) floorplan
	$(STAMPS) rns_top save

top-place: top-floorplan
	$(TOP) place
	$(STAMPS) rns_top save

top-cts: top-place
	$(TOP) cts
	$(STAMPS) rns_top save

top-route: top-cts
	$(TOP) route
	$(STAMPS) rns_top save

top-finish: top-route
	$(TOP) finish
	$(STAMPS) rns_top save

# Slew, setup and hold repair on the routed wires, one new detailed route
# and the final report on it
top-route-eco: top-finish
	test $(TOP_OUT)/6_0_route_eco.done -nt $(TOP_OUT)/5_route.odb || \
	  { $(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/final_route_eco.tcl RUN_LOG_NAME_STEM=6_0_route_eco && \
	    $(TOP) do-6_report && touch $(TOP_OUT)/6_0_route_eco.done; }
	$(STAMPS) rns_top save

# The slice's threshold-voltage swaps on the routed top, as slice-eco, in
# up to four passes, each in a session of its own, until a pass swaps
# nothing (final_eco.tcl)
TOP_LOGS := $(BUILD)/rns_top/logs/asap7/rns_top/base

top-eco: top-route-eco
	test $(TOP_OUT)/6_0_eco.done -nt $(TOP_OUT)/6_0_route_eco.done || \
	  { for pass in 1 2 3 4; do \
	      RNS_ECO_PASS=$$pass $(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/final_eco.tcl \
	        RUN_LOG_NAME_STEM=6_0_eco$$pass || exit 1; \
	      grep -q "pass $$pass, 0 cells swapped" $(TOP_LOGS)/6_0_eco$$pass.log && break; \
	    done; \
	    $(TOP) do-6_report do-gds && touch $(TOP_OUT)/6_0_eco.done; }
	$(STAMPS) rns_top save

# Routed abstract: one LEF and one Liberty a corner, each corner in a
# session of its own
TOP_VIEWS := $(BUILD)/rns_top/views

top-views: $(TOP_VIEWS)/rns_top.lef

$(TOP_VIEWS)/rns_top.lef: $(TOP_OUT)/6_final.odb $(ROOT)/constraints/rns_top.sdc
	mkdir -p $(TOP_VIEWS)
	for corner in ss ff tt; do \
	  cd $(BUILD)/rns_top && FLOW_HOME=$(FLOW_HOME) RNS_ROOT=$(ROOT) RNS_CORNER=$$corner \
	    RNS_ODB=$(TOP_OUT)/6_final.odb RNS_SPEF=$(TOP_OUT)/6_final.spef RNS_SLICE_VIEWS=$(VIEWS) \
	    RNS_VIEWS=$(TOP_VIEWS) $(OPENROAD) $(CURDIR)/scripts/top_views.tcl \
	    > $(TOP_VIEWS)/views_$$corner.log || exit 1; \
	done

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
	cd $(BUILD)/rns_slice && FLOW_HOME=$(FLOW_HOME) RNS_ODB=$(SLICE_OUT)/3_place.odb \
	  RNS_SDC=$(ROOT)/constraints/rns_slice.sdc RNS_FLOW=$(CURDIR) \
	  $(OPENROAD) $(ROOT)/tests/cases/placed_faults.tcl > $(BUILD)/rns_slice/placed_faults.log 2>&1 \
	  || { tail -20 $(BUILD)/rns_slice/placed_faults.log; exit 1; }
	grep "placed_faults:" $(BUILD)/rns_slice/placed_faults.log

clean-slice:
	rm -rf $(BUILD)/rns_slice

clean-top:
	rm -rf $(BUILD)/rns_top
