# ============================================================================
# backend.mk : top settings from the clock tree to the GDS
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# The slices' clock pins are macro sinks: the tree builder reads each one's
# insertion delay from the view's clock tree path and gives the register
# tree delay buffers until its latency meets the slice pin arrival plus that
# delay. The tree's nets get no double-spacing rule, which made the global
# router take clock nets round the macros in the slice.
#
# Clock cells: with no list the tree builder made every buffer BUFx24, 278
# of them in the register trees, 13 to 15 uW each at T14's sign-off
# against 1.1 uW a flop, and a group of them in the west margin made the
# worst VDD node (2.04% against 1.8%). Its leaves drive ten registers, about
# 8 fF, which BUFx6f drives at about 20 ps of slew at SS for a quarter of a
# BUFx24's power; the tree above them picks from BUFx6f, BUFx12f and BUFx24.
export PRE_CTS_TCL            = $(RNS_FLOW)/scripts/cts_prepare_top.tcl
export RNS_CLOCK_LEAF         = BUFx6f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
                                -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_buffer $(RNS_CLOCK_LEAF) \
                                -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RNS_FLOW)/scripts/post_cts_top.tcl
export HOLD_SLACK_MARGIN      = 5

# The nets from the slice pins to their clamps are don't-touch. Gate cloning
# and pin swapping of a clamp reconnect such a net and stop the repair after
# the tree (ODB-0373 on raw_scan_out[63], run T5); buffering and sizing
# leave them alone.
export SKIP_GATE_CLONING      = 1
export SKIP_PIN_SWAP          = 1

# The tree before repair is kept for the latency report
export CTS_SNAPSHOTS          = 1

# ============================================================================
# Routing
# ============================================================================

# Signals route up to M7; M8 and M9 carry the mesh
export MIN_ROUTING_LAYER = M2

# Repair after global routing keeps the slice's margins for detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(RNS_FLOW)/scripts/route_margins.tcl

# The global router takes M8 into its range at no capacity (fastroute.tcl),
# and the detailed router then took the same range: 86 nets ran short
# stretches on M8 (run T5). Detailed routing ends at M7 (its range is set
# before it starts, since it refuses layer arguments), with the flow's own
# progress arguments. T7's router had 8 violations left from its 14th
# iteration on and 6 after its 64th, 90 minutes in all; it now stops after
# 24 iterations, and what is left goes to the routing check.
export PRE_DETAIL_ROUTE_TCL = $(RNS_FLOW)/scripts/detail_route_layers.tcl
export DETAILED_ROUTE_ARGS  = -droute_end_iter 24 -verbose 1 -drc_report_iter_step 5

# ============================================================================
# Final report and GDS
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the IR analysis
export PRE_FINAL_REPORT_TCL = $(RNS_FLOW)/scripts/final_report_top.tcl

# The slice GDS is merged once the slice is routed; until then its cell
# stays empty in the top's GDS.
SLICE_GDS := $(RNS_ROOT)/build/rns_slice/results/asap7/rns_slice/base/6_final.gds
ifneq ($(wildcard $(SLICE_GDS)),)
export ADDITIONAL_GDS  = $(SLICE_GDS)
else
export GDS_ALLOW_EMPTY = rns_slice
endif

# Route ECO and Vt swaps, in a file of their own (final.mk)
include $(RNS_FLOW)/rns_top/final.mk
