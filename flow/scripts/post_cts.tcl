# ============================================================================
# post_cts.tcl : port budgets from the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# is known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(RNS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
