# ============================================================================
# route_margins.tcl : repair margins for the global-route stage
# ============================================================================

# Routed, S8 lost 22 ps of hold and 15 ps of setup against global route, and
# its slews rose past the limit where global route had left 2 ps. The repair
# after global routing therefore keeps margins for detailed routing. They are
# set here so that the earlier stages keep theirs.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN)  15
set ::env(SLEW_MARGIN)        20
set ::env(CAP_MARGIN)         20

# At the top, 30 passes of the global router still left 31 overflowed edges
# on M4 and M6 at the band centre, where the four column words meet the
# output FIFO (run T4). With -allow_congestion one run went on into repair;
# the run without repair still stopped on GRT-0116, so the overflow itself
# remains to be removed.
#
# The top's repair after global routing is left out: repair_design worked
# through about 1,000 of its 30,000 nets every five minutes on the congested
# route (run T4). Its tree was repaired after the clock tree step, and
# sign-off reads what detailed routing leaves.
if {$::env(DESIGN_NAME) eq "rns_top"} {
  set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
  set ::env(SKIP_INCREMENTAL_REPAIR) 1
}
