# ============================================================================
# signoff_scripts.mk : flat timing, IR split and targets of both levels
# ============================================================================

BUILD         ?= build
STA           ?= sta
OPENROAD_RUN  ?= openroad -no_init -threads 3 -exit
SCRIPTS_OUT   ?= $(BUILD)/flat
SLICE_FINAL   ?= $(BUILD)/rns_slice/results/asap7/rns_slice/base
TOP_FINAL     ?= $(BUILD)/rns_top/results/asap7/rns_top/base
SLICE_VIEWS   ?= $(BUILD)/rns_slice/views

.PHONY: flat-timing flat-timing-fault view-timing view-timing-fault ir-split ir-split-fault targets-report targets-fault

# A planted fault must fail for its own reason, so the log is searched for
# the expected failure line. Arguments: command, log, pattern.
scripts_must_fail = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ]; then echo "$(2): the faulty input passed"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "$(2): failed for another reason than the fault"; exit 1; }

# ---------------------------------------------------------------- flat timing
# Final netlists of both levels and the SPEF that the final report extracts.
# One slice SPEF serves every copy.
FLAT_TOP_NETLIST   ?= $(TOP_FINAL)/6_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL)/6_final.v
FLAT_TOP_SPEF      ?= $(TOP_FINAL)/6_final.spef
FLAT_SLICE_SPEF    ?= $(SLICE_FINAL)/6_final.spef
FLAT_DIR           ?= $(SCRIPTS_OUT)/timing

flat_timing = RNS_TOP_NETLIST=$(FLAT_TOP_NETLIST) RNS_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  RNS_JOBS=3 $(1) $(STA) -no_init -exit scripts/flat_timing.tcl

flat-timing:
	mkdir -p $(FLAT_DIR)
	$(call flat_timing,RNS_TOP_SPEF=$(FLAT_TOP_SPEF) RNS_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  RNS_OUT=$(FLAT_DIR)) > $(FLAT_DIR)/summary.txt 2>&1; status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# Copy 3 gets the top's SPEF, whose nets it doesn't have; and a SPEF that
# isn't there
FLAT_WRONG_SPEF = $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF) \
                  $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF)

# The third fault cuts core_clk's functional period to 900 ps in a copy of
# the SDC, so that setup fails between registers at the slow corner
FLAT_CUT_SDC = $(FLAT_DIR)/cut_period/rns_top.sdc

flat-timing-fault:
	mkdir -p $(FLAT_DIR)/wrong_spef $(FLAT_DIR)/absent_spef $(FLAT_DIR)/cut_period
	$(call scripts_must_fail,$(call flat_timing,RNS_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  RNS_SLICE_SPEF="$(FLAT_WRONG_SPEF)" RNS_MODES=func RNS_CORNERS=slow \
	  RNS_OUT=$(FLAT_DIR)/wrong_spef),$(FLAT_DIR)/wrong_spef/result.txt,SPEF does not annotate u_slice3$$)
	$(call scripts_must_fail,$(call flat_timing,RNS_TOP_SPEF=$(FLAT_DIR)/absent_spef/rns_top.spef \
	  RNS_SLICE_SPEF=$(FLAT_SLICE_SPEF) RNS_OUT=$(FLAT_DIR)/absent_spef),$(FLAT_DIR)/absent_spef/result.txt,missing input: .*absent_spef/rns_top.spef)
	sed 's/^set clk_period 1250$$/set clk_period 900/' constraints/rns_top.sdc > $(FLAT_CUT_SDC)
	grep -q '^set clk_period 900$$' $(FLAT_CUT_SDC) || { echo "$(FLAT_CUT_SDC): the period was not cut"; exit 1; }
	$(call scripts_must_fail,$(call flat_timing,RNS_SDC=$(FLAT_CUT_SDC) RNS_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  RNS_SLICE_SPEF=$(FLAT_SLICE_SPEF) RNS_MODES=func RNS_CORNERS=slow \
	  RNS_OUT=$(FLAT_DIR)/cut_period),$(FLAT_DIR)/cut_period/result.txt,FLAT TIMING FAIL: [0-9]+ of [0-9]+ items violated)

# ---------------------------------------------------------------- slice views
# The top on the slice's Liberty views against flat timing, worst path into
# and out of every copy in every mode and corner. Runs after flat-timing,
# whose results it reads.
VIEW_DIR       ?= $(SCRIPTS_OUT)/views
VIEW_TOLERANCE ?= 5.0

view_timing = $(call flat_timing,RNS_TOP_SPEF=$(FLAT_TOP_SPEF) RNS_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  RNS_SLICE_VIEWS=$(1) RNS_OUT=$(2))

view-timing:
	mkdir -p $(VIEW_DIR)
	$(call view_timing,$(SLICE_VIEWS),$(VIEW_DIR)) > $(VIEW_DIR)/timing.txt 2>&1 || { cat $(VIEW_DIR)/timing.txt; exit 1; }
	tclsh scripts/view_compare.tcl $(FLAT_DIR) $(VIEW_DIR) $(VIEW_TOLERANCE) > $(VIEW_DIR)/summary.txt 2>&1; \
	  status=$$?; cat $(VIEW_DIR)/summary.txt; exit $$status

# Views whose setup values are 50 ps low
view-timing-fault:
	mkdir -p $(VIEW_DIR)/optimistic
	tclsh tests/cases/optimistic_view.tcl $(SLICE_VIEWS) $(VIEW_DIR)/optimistic/views
	$(call view_timing,$(VIEW_DIR)/optimistic/views,$(VIEW_DIR)/optimistic) > $(VIEW_DIR)/optimistic/timing.txt 2>&1 \
	  || { cat $(VIEW_DIR)/optimistic/timing.txt; exit 1; }
	$(call scripts_must_fail,tclsh scripts/view_compare.tcl $(FLAT_DIR) $(VIEW_DIR)/optimistic $(VIEW_TOLERANCE),$(VIEW_DIR)/optimistic/result.txt,VIEW COMPARE VIOLATED: .* optimistic)

# ---------------------------------------------------------------- IR split
# Power comes from the workload run's activity on the final netlists, over
# the whole bench run: the window over which sign-off's power check counts
# (it gives the run no start or end). The bench's workload window alone is
# printed beside it. IR_ACTIVITY, one toggle rate for every pin, replaces it
# only when given.
IR_SLICE_ODB  ?= $(SLICE_FINAL)/6_final.odb
IR_TOP_ODB    ?= $(TOP_FINAL)/6_final.odb
IR_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
IR_TOP_SPEF   ?= $(TOP_FINAL)/6_final.spef
IR_SLICE_VIEW ?= $(SLICE_VIEWS)/rns_slice_tt.lib
IR_DIR        ?= $(SCRIPTS_OUT)/ir
IR_SAIF       ?= $(IR_DIR)/workload.saif
IR_RUN_SAIF   ?= $(IR_DIR)/run.saif
IR_ACTIVITY   ?=

ir_activity = $(if $(IR_ACTIVITY),RNS_ACTIVITY=$(IR_ACTIVITY),RNS_SAIF=$(IR_RUN_SAIF))
ir_split = RNS_TOP_ODB=$(IR_TOP_ODB) RNS_TOP_SPEF=$(IR_TOP_SPEF) RNS_SLICE_VIEW=$(IR_SLICE_VIEW) \
  RNS_THREADS=3 $(1) $(OPENROAD_RUN) scripts/ir_split.tcl

# The workload window and the whole bench run, both netlists in one bench
.PHONY: workload-activity
workload-activity: $(IR_SAIF)

$(IR_SAIF): $(TOP_FINAL)/6_final.v $(SLICE_FINAL)/6_final.v tb/rns_tb.sv model/rns_model.sv \
            tests/models/fakeram_256x128.v scripts/workload_activity.py
	mkdir -p $(IR_DIR)
	python3 scripts/workload_activity.py --top-netlist $(TOP_FINAL)/6_final.v \
	  --slice-netlist $(SLICE_FINAL)/6_final.v --out $@ --run-out $(IR_RUN_SAIF) --work $(IR_DIR)/activity

ir-split: $(if $(IR_ACTIVITY),,workload-activity)
	mkdir -p $(IR_DIR)
	$(call ir_split,$(ir_activity) $(if $(IR_ACTIVITY),,RNS_RUN_SAIF=$(IR_SAIF) RNS_RUN_LABEL="workload window") \
	  RNS_SLICE_ODB=$(IR_SLICE_ODB) RNS_SLICE_SPEF=$(IR_SLICE_SPEF) \
	  RNS_OUT=$(IR_DIR)) > $(IR_DIR)/summary.txt 2>&1; status=$$?; cat $(IR_DIR)/summary.txt; exit $$status

# The slice without its VDD straps on M5, a bump plan without VDD bumps
# (taken from the plan that ir-split wrote), and an activity file whose
# scope names no instance of the design
ir-split-fault: $(IR_DIR)/bumps.txt workload-activity
	mkdir -p $(IR_DIR)/open_grid $(IR_DIR)/no_vdd_bump $(IR_DIR)/wrong_scope
	RNS_ODB=$(IR_SLICE_ODB) RNS_FAULT_ODB=$(IR_DIR)/open_grid/rns_slice.odb \
	  $(OPENROAD_RUN) tests/cases/ir_open_grid.tcl
	$(call scripts_must_fail,$(call ir_split,$(ir_activity) RNS_SLICE_ODB=$(IR_DIR)/open_grid/rns_slice.odb \
	  RNS_OUT=$(IR_DIR)/open_grid),$(IR_DIR)/open_grid/result.txt,VDD: the grid is open)
	grep -v '^VDD ' $(IR_DIR)/bumps.txt > $(IR_DIR)/no_vdd_bump/bumps.txt
	$(call scripts_must_fail,$(call ir_split,$(ir_activity) RNS_SLICE_ODB=$(IR_SLICE_ODB) RNS_SLICE_SPEF=$(IR_SLICE_SPEF) \
	  RNS_BUMPS=$(IR_DIR)/no_vdd_bump/bumps.txt RNS_OUT=$(IR_DIR)/no_vdd_bump),$(IR_DIR)/no_vdd_bump/result.txt,no bump feeds VDD$$)
	sed 's/^(INSTANCE rns_tb$$/(INSTANCE rns_bench/' $(IR_RUN_SAIF) > $(IR_DIR)/wrong_scope/run.saif
	$(call scripts_must_fail,$(call ir_split,RNS_SAIF=$(IR_DIR)/wrong_scope/run.saif RNS_SLICE_ODB=$(IR_SLICE_ODB) \
	  RNS_SLICE_SPEF=$(IR_SLICE_SPEF) RNS_OUT=$(IR_DIR)/wrong_scope),$(IR_DIR)/wrong_scope/result.txt,pins annotated from .*wrong_scope/run.saif)

# The plan is written before the analysis, so it stands whatever ir-split finds
$(IR_DIR)/bumps.txt:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-split || test -f $@

# ---------------------------------------------------------------- targets
# Utilization is the slice's target; the top reports its own without one.
TARGETS_SLICE_ODB  ?= $(SLICE_FINAL)/6_final.odb
TARGETS_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
TARGETS_TOP_ODB    ?= $(TOP_FINAL)/6_final.odb
TARGETS_TOP_SPEF   ?= $(TOP_FINAL)/6_final.spef
TARGETS_DIR        ?= $(SCRIPTS_OUT)/targets
TARGETS_TOP_SLOW   ?= $(SLICE_VIEWS)/rns_slice_ss.lib
TARGETS_TOP_FAST   ?= $(SLICE_VIEWS)/rns_slice_ff.lib

targets_slice = RNS_SDC=constraints/rns_slice.sdc $(1) $(OPENROAD_RUN) scripts/targets.tcl

targets-report:
	mkdir -p $(TARGETS_DIR)
	status=0; \
	$(call targets_slice,RNS_ODB=$(TARGETS_SLICE_ODB) RNS_SPEF=$(TARGETS_SLICE_SPEF) \
	  RNS_REPORT=$(TARGETS_DIR)/rns_slice.txt) > $(TARGETS_DIR)/rns_slice.log 2>&1 || status=1; \
	RNS_ODB=$(TARGETS_TOP_ODB) RNS_SPEF=$(TARGETS_TOP_SPEF) RNS_SDC=constraints/rns_top.sdc \
	  RNS_SLOW_LIBS="$(TARGETS_TOP_SLOW)" RNS_FAST_LIBS="$(TARGETS_TOP_FAST)" RNS_MIN_UTILIZATION=none \
	  RNS_REPORT=$(TARGETS_DIR)/rns_top.txt $(OPENROAD_RUN) scripts/targets.tcl > $(TARGETS_DIR)/rns_top.log 2>&1 || status=1; \
	cat $(TARGETS_DIR)/rns_slice.txt $(TARGETS_DIR)/rns_top.txt 2>/dev/null; \
	grep -h "TARGETS FAIL" $(TARGETS_DIR)/rns_slice.log $(TARGETS_DIR)/rns_top.log; \
	exit $$status

# No SLVT cell allowed, and a slice whose cells were all swapped to SLVT
targets-fault:
	mkdir -p $(TARGETS_DIR)/no_slvt $(TARGETS_DIR)/all_slvt
	$(call scripts_must_fail,$(call targets_slice,RNS_ODB=$(TARGETS_SLICE_ODB) RNS_SPEF=$(TARGETS_SLICE_SPEF) \
	  RNS_MAX_SLVT=0.0 RNS_REPORT=$(TARGETS_DIR)/no_slvt/rns_slice.txt),$(TARGETS_DIR)/no_slvt/result.txt,TARGETS VIOLATED: SLVT count)
	RNS_ODB=$(TARGETS_SLICE_ODB) RNS_FAULT_ODB=$(TARGETS_DIR)/all_slvt/rns_slice.odb \
	  $(OPENROAD_RUN) tests/cases/slvt_swap.tcl
	$(call scripts_must_fail,$(call targets_slice,RNS_ODB=$(TARGETS_DIR)/all_slvt/rns_slice.odb \
	  RNS_REPORT=$(TARGETS_DIR)/all_slvt/rns_slice.txt),$(TARGETS_DIR)/all_slvt/result.txt,TARGETS VIOLATED: SLVT count)

# ---------------------------------------------------------------- drop maps
# Pictures of sign-off's static drop on the top's rails (scripts/ir_map.py),
# each against the top's share of the specification's budget at 1x (1.8%)
.PHONY: ir-maps
IR_MAP_SOURCE ?= $(BUILD)/signoff/rns_top/ir
ir-maps:
	mkdir -p $(IR_DIR)
	python3 scripts/ir_map.py $(IR_MAP_SOURCE)/VDD.voltage.csv $(IR_DIR)/signoff_VDD.png --supply 0.7 --limit-pct 1.8 --bin 2
	python3 scripts/ir_map.py $(IR_MAP_SOURCE)/VSS.voltage.csv $(IR_DIR)/signoff_VSS.png --supply 0.7 --limit-pct 1.8 --bin 2 --ground
