# ============================================================================
# post_cts_top.tcl : top tree balance, then port budgets and repair
# ============================================================================

source $::env(RNS_FLOW)/scripts/cts_balance_top.tcl
source $::env(RNS_FLOW)/scripts/post_cts.tcl
