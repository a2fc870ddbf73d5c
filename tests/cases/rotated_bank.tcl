# ============================================================================
# rotated_bank.tcl : placed slice with bank 1 mirrored, for check_floorplan
# ============================================================================

# Usage: RNS_ODB=<placed slice> RNS_BAD_ODB=<copy> openroad -exit tests/cases/rotated_bank.tcl
# Bank 1 turns from R0 to MY in place, so its pins face away from bank 0.
read_db $::env(RNS_ODB)
set bank [[ord::get_db_block] findInst u_bank1/u_ram]
set box  [$bank getBBox]
set x    [$box xMin]
set y    [$box yMin]

$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
$bank setPlacementStatus LOCKED

write_db $::env(RNS_BAD_ODB)
