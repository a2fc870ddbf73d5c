# ============================================================================
# detail_route_layers.tcl : layer range of the detailed router
# ============================================================================

# The detailed router takes the global router's range unless told otherwise,
# and the top's global range includes M8 at no capacity (fastroute.tcl): 86
# nets ran short stretches on M8 in run T5. The detailed router no longer
# takes layer arguments (DRT-0509, first T7 attempt), so the range is set
# here, before it starts: signals on M2 to M7, clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
