# ============================================================================
# fastroute.tcl : top global-route layers and adjustments
# ============================================================================

# M8 stands in the router's range with no capacity. With M7 as its top
# layer, the router counts M7 over a hardened block as blocked, since a wire
# there could leave by neither the layer above nor the block's obstructed
# layer below: M7 kept 1.58 M of its 5.29 M resources with the slices placed
# (run T3). Detailed routing still ends at M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -clock M4-M8
set_routing_layers -signal M2-M8
