# ============================================================================
# global_place.tcl : scan stitching and checks after global placement
# ============================================================================

source $::env(RNS_FLOW)/scripts/scan_stitch.tcl
source $::env(RNS_FLOW)/scripts/check_placed.tcl
