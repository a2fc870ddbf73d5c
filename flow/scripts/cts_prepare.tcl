# ============================================================================
# cts_prepare.tcl : clock wire estimate before the tree is built
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, which no clock layer has.
# Clocks route on M4 and above, so the tree and the hold repair that follows
# are sized with M5's resistance and capacitance (19 ohm/um).
set_wire_rc -clock -layer M5
