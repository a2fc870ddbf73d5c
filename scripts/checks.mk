# ============================================================================
# checks.mk : scan, clamp and four-state checks of the netlists
# ============================================================================

BUILD               ?= build
CHECK_DIR           := $(BUILD)/checks
CHECK_SLICE_RESULTS := $(BUILD)/rns_slice/results/asap7/rns_slice/base
CHECK_SLICE_LOGS    := $(BUILD)/rns_slice/logs/asap7/rns_slice/base
CHECK_TOP_RESULTS   := $(BUILD)/rns_top/results/asap7/rns_top/base

# The final netlists once the flow has written them, the placed slice and the
# synthesized top before
CHECK_SLICE_NETLIST ?= $(firstword $(wildcard $(CHECK_SLICE_RESULTS)/6_final.v) $(CHECK_SLICE_RESULTS)/3_place.odb)
CHECK_TOP_NETLIST   ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.v) $(CHECK_TOP_RESULTS)/1_2_yosys.v)

.PHONY: checks check-scan check-clamps check-four-state

checks: check-scan check-clamps check-four-state

# A planted fault must fail for its own reason, so the log is searched for
# the expected failure line. Arguments: command, log, pattern.
check_must_fail = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ]; then echo "$(2): the faulty netlist passed"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "$(2): failed for another reason than the fault"; exit 1; }

# ---------------------------------------------------------------- scan shift
# Expected chain lengths are the ones that the stitch step reported
CHECK_SCAN_LENGTHS = $$(cat $(CHECK_SLICE_LOGS)/3_*.log 2>/dev/null | sed -n 's/^scan_stitch: chain [0-9]*, \([0-9]*\) flops$$/\1/p' | paste -sd, -)

check-scan:
	mkdir -p $(CHECK_DIR)/scan_swapped
	python3 scripts/scan_shift.py $(CHECK_SLICE_NETLIST) --top rns_slice --chains 8 \
	  --lengths "$(CHECK_SCAN_LENGTHS)" --work $(CHECK_DIR)/scan_slice
	python3 tests/cases/scan_swap_hop.py $(CHECK_DIR)/scan_slice/netlist_0_rvt.v $(CHECK_DIR)/scan_swapped/swapped.v
	$(call check_must_fail,python3 scripts/scan_shift.py $(CHECK_DIR)/scan_swapped/swapped.v --top rns_slice \
	  --chains 8 --lengths "$(CHECK_SCAN_LENGTHS)" --work $(CHECK_DIR)/scan_swapped,$(CHECK_DIR)/scan_swapped/result.txt,^SCAN FAIL [0-9]+ of 8 chains)

# ---------------------------------------------------------------- clamps
check-clamps:
	mkdir -p $(CHECK_DIR)/clamps_bypass
	python3 scripts/check_clamps.py $(CHECK_TOP_NETLIST) --work $(CHECK_DIR)/clamps
	python3 tests/cases/clamp_fault.py $(CHECK_TOP_NETLIST) $(CHECK_DIR)/clamps_bypass/bypass.v \
	  --fault bypass --slice 3 --clamp 'g_rep_data[17].u_and'
	$(call check_must_fail,python3 scripts/check_clamps.py $(CHECK_DIR)/clamps_bypass/bypass.v \
	  --work $(CHECK_DIR)/clamps_bypass,$(CHECK_DIR)/clamps_bypass/result.txt,u_slice3.rep_data.17. read by)

# ---------------------------------------------------------------- four-state power cycle
check-four-state:
	mkdir -p $(CHECK_DIR)/four_state_open
	python3 scripts/four_state.py $(CHECK_TOP_NETLIST) --work $(CHECK_DIR)/four_state
	python3 tests/cases/clamp_fault.py $(CHECK_TOP_NETLIST) $(CHECK_DIR)/four_state_open/open.v \
	  --fault enable-high --slice 0 --clamp u_rep_valid
	$(call check_must_fail,python3 scripts/four_state.py $(CHECK_DIR)/four_state_open/open.v \
	  --work $(CHECK_DIR)/four_state_open,$(CHECK_DIR)/four_state_open/result.txt,unknown .*slice outputs forced unknown)
