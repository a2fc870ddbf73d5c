# ============================================================================
# macros.tcl : bank placement along the south edge
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set west   [expr {[$core xMin] / double($micron)}]
set east   [expr {[$core xMax] / double($micron)}]
set south  [expr {[$core yMin] / double($micron)}]

# ---------------------------------------------------------------- banks by master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {^u_bank(\d)/u_ram$} [$inst getName] -> index]} {
      error "macros.tcl: unexpected bank [$inst getName]"
    }
    dict set banks $index $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "macros.tcl: four banks expected, found [dict keys $banks]"
}
set width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($micron)}]

# Two facing pairs: the pins of bank 0 (MY) and bank 1 (R0) face across the
# first logic channel, those of bank 2 (MY) and bank 3 (R0) across the second.
# Banks 1 and 2 stand back to back, one halo each apart.
set halo    $::env(MACRO_ROWS_HALO_X)
set between [expr {2 * $halo}]
set channel [expr {($east - $west - 4 * $width - $between) / 2.0}]

set places [list \
  0 [list $west                                           MY] \
  1 [list [expr {$west + $width + $channel}]              R0] \
  2 [list [expr {$west + 2 * $width + $channel + $between}] MY] \
  3 [list [expr {$east - $width}]                         R0]]

dict for {index place} $places {
  lassign $place x orientation
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $south] \
    -orientation $orientation
  [dict get $banks $index] setPlacementStatus LOCKED
}
puts [format "macros.tcl: bank width %.2f um, channels %.2f um" $width $channel]
