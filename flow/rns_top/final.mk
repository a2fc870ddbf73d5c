# ============================================================================
# final.mk : top settings of the last stage (route ECO and Vt swaps)
# ============================================================================

# Kept apart from backend.mk, so that a change here reruns the top from its
# finish stage only (scripts/stage_stamps.py).

# The route ECO's first Vt-swap pass routes again the nets that the ECO's
# detailed route left in violation (final_route_fix.tcl).
export RNS_ROUTE_FIX = 1

# Extra setup uncertainty, in ps, on the checks that the slices capture:
# in the route ECO's repair (final_route_eco.tcl, since run T17) and in the
# Vt-swap planning (final_eco.tcl, since run T19). They stand in for what
# the slice's timing views leave out; see those scripts for the runs that
# measured the gap.
export RNS_ROUTE_ECO_SLICE_MARGIN = 60
export RNS_SLICE_SETUP_MARGIN     = 70
