# ============================================================================
# final.mk : top settings of the last stage (route ECO and Vt swaps)
# ============================================================================

# Kept apart from backend.mk, so that a change here reruns the top from its
# finish stage only (scripts/stage_stamps.py).

# The route ECO's first Vt-swap pass routes again the nets that the ECO's
# detailed route left in violation (final_route_fix.tcl).
export RNS_ROUTE_FIX = 1

# Extra setup uncertainty, in ps, on the checks that the slices capture:
# in the route ECO's repair (final_route_eco.tcl) and in the Vt-swap
# planning (final_eco.tcl). With the slice views that carry the slice's OCV
# and the input slew, top timing on the views was within 2.0 ps of flat
# timing on the worst path into every copy in every mode and corner (T19's
# layout, S12's views written again), so 5 ps remain of the 60 and 70 ps
# that stood in for the older views.
export RNS_ROUTE_ECO_SLICE_MARGIN = 5
export RNS_SLICE_SETUP_MARGIN     = 5

# Cells swapped on each path short of setup in a Vt-swap pass
# (final_eco.tcl; the slice swaps one). Run C4: with one a pass, the four
# passes took u_slice3/load_valid from -47.3 to -19.1 ps against the 5 ps
# margin, and the final report read -7.7 ps there, with four cells of the
# path still a flavour or two from SLVT.
export RNS_ECO_SWAPS = 3
