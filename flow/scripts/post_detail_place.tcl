# ============================================================================
# post_detail_place.tcl : supplies of repair buffers, then placed checks
# ============================================================================

# Timing repair after global placement adds buffers whose supply pins the
# flow connects only in its final report, so they are connected here and the
# placed database is checked as the next stages will read it.
global_connect
source $::env(RNS_FLOW)/scripts/check_placed.tcl
