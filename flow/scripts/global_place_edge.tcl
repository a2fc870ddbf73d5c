# ============================================================================
# global_place_edge.tcl : clamps and captures at the slice pins
# ============================================================================

# Each slice output meets its clamp, and a reply bit its capture flop, in
# the rows just north of the pin. The net from the pin to the clamp is kept
# out of repair, so that no buffer stands ahead of a clamp on the switched
# side; the floorplan's macros.tcl marked them, and this checks again that
# no buffer stands there.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row    [expr {round(0.27 * $micron)}]

proc edge_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
}

set clamps   0
set captures 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "rns_slice"} {
    continue
  }
  set north [expr {[[$slice getBBox] yMax] + round(1.35 * $micron)}]
  foreach pin [$slice getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      error "global_place_edge.tcl: [$slice getName]/[[$pin getMTerm] getName] does not drive one clamp"
    }
    set clamp [[lindex $loads 0] getInst]
    if {![string match u_clamp* [$clamp getName]] ||
        ![regexp {^AND2x\d+_ASAP7_75t_} [[$clamp getMaster] getName]]} {
      error "global_place_edge.tcl: [$slice getName]/[[$pin getMTerm] getName] drives [$clamp getName], not a clamp"
    }
    $net setDoNotTouch 1
    edge_place $clamp $x $north
    incr clamps

    set output [$clamp findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [string match u_reply_merge/capture_* [$flop getName]]} {
        edge_place $flop $x [expr {$north + 2 * $row}]
        incr captures
      }
    }
  }
}
puts "global_place_edge: $clamps clamps and $captures capture flops at the slice pins"
