# ============================================================================
# config.mk : top flow settings for OpenROAD-flow-scripts
# ============================================================================

export RNS_ROOT        := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RNS_FLOW        := $(RNS_ROOT)/flow
export RNS_VIEWS       := $(RNS_ROOT)/build/rns_slice/views

export DESIGN_NAME      = rns_top
export DESIGN_NICKNAME  = rns_top
export PLATFORM         = asap7

# ============================================================================
# Sources and libraries
# ============================================================================

# The slices are hardened blocks: their Liberty view makes them black boxes
export VERILOG_FILES    = $(addprefix $(RNS_ROOT)/rtl/, \
                            rns_pkg.sv rns_sync.sv rns_reset_sync.sv rns_clamp.sv \
                            rns_req_route.sv rns_load_route.sv rns_reply_or.sv rns_reply_merge.sv \
                            rns_ring.sv rns_pwr_seq.sv rns_top.sv)
export SDC_FILE         = $(RNS_ROOT)/constraints/rns_top.sdc
export RNS_SDC          = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS  = $(RNS_VIEWS)/rns_slice.lef
export ADDITIONAL_LIBS  = $(RNS_VIEWS)/rns_slice_ss.lib

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(RNS_VIEWS)/rns_slice_ss.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(RNS_VIEWS)/rns_slice_ff.lib

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ============================================================================
# Floorplan
# ============================================================================

# Two rows of four 140 um slices, 12 um channels and margins, a 36 um band
# along the north edge
export DIE_AREA          = 0 0 620 340
export CORE_AREA         = 1.35 1.35 618.65 338.65
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL      = $(RNS_FLOW)/rns_top/fastroute.tcl
export FOOTPRINT_TCL     = $(RNS_FLOW)/rns_top/pins.tcl
export POST_FLOORPLAN_TCL = $(RNS_FLOW)/scripts/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(RNS_FLOW)/rns_top/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export PDN_TCL           = $(RNS_FLOW)/rns_top/pdn.tcl
export POST_PDN_TCL      = $(RNS_FLOW)/rns_top/pdn_join.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(RNS_FLOW)/scripts/global_place_top.tcl
export POST_DETAIL_PLACE_TCL = $(RNS_FLOW)/scripts/post_detail_place.tcl
export TNS_END_PERCENT       = 100

# ============================================================================
# Clock tree and later
# ============================================================================

# Kept apart, so that a change there reruns the flow from the clock tree
include $(RNS_FLOW)/rns_top/backend.mk
