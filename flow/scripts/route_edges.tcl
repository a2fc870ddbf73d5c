# ============================================================================
# route_edges.tcl : routing obstructions over the hardened blocks' margins
# ============================================================================

# A hardened block's abstract obstructs M1 to M6 only inside its own core
# (on rns_slice, 1.35 um in from the west and east edges and 0.175 um up
# from the south edge); its pins are on M5 along the north edge. The strip
# between the obstruction and the block's outline looks free to both
# routers. The global router counted the M6 edge at a block's outline as
# open and planned M7-to-M6 turns inside the outline, so the detailed
# router put vias into the obstruction and onto the block's supply pins:
# 8 shorts with VSS at u_slice1's edges in run T11 (e.g. x = 302.4 to
# 302.6 um, y = 237.2 um). It also ran M6 wires in the south strip, 25 nm
# from the top grid's VDD strap that ends 7 nm inside the outline (M6.S.1
# wants 32 nm): 3 spacings in run T10 and 5 in T11, all at y = 164.0 um.
# Each block therefore gets obstructions over its west and east strips.
# Run T12 had them on M1 to M6 and 40 nm in from the outline, and the
# router left 14 violations at them: an M3 wire ran 86 um inside the
# 40 nm left open (x = 164.025 um, at u_slice1's west edge), and M7 wires
# ran along the strips (x = 12.048 and 12.112 um, 455.952 um) and turned
# down onto M6 inside the obstruction. The strips now reach the outline
# and block M7 as well: a wire on M7 over a strip has no way down to M6
# there, and the slice grid's own M7 straps start 1.7 um inside the
# outline, clear of them. The top grid's straps on M5 and M6 that end a
# few nanometres inside the outline (at x = 12.51 and 303.99 um in T12)
# overlap the obstructions as they did in T12; the router did not count
# them, and they are drawn wires of the slices' supply that the layout
# checks pass. The south strip stays open: obstructed as well
# (run T12's first global route), it left the router no M6 for the turn
# of a wire that comes up a channel on M7 and must step round the slice
# grid's M7 straps, which start 1.7 um inside the outline, and global
# routing ended with one overflow on M6 at (381.3, 165.9) um after 30
# extra iterations. The top grid's M6 straps now stand off the rows'
# edges instead (pdn.tcl). The north edge is left alone: the block's own
# obstruction reaches it there and its pins are reached from the north.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set inset  [expr {round(0.04 * $micron)}]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "route_edges.tcl: no layer $name"
  }
  lappend layers $layer
}

set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "route_edges.tcl: [$inst getName] is placed [$inst getOrient]; the strips assume R0"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x0 y0
  # The block's own obstruction on M6 gives the strips' inner edges
  set core {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M6"} {
      set core [list [expr {$x0 + [$obstruction xMin]}] [expr {$y0 + [$obstruction yMin]}] \
                  [expr {$x0 + [$obstruction xMax]}] [expr {$y0 + [$obstruction yMax]}]]
    }
  }
  if {$core eq ""} {
    error "route_edges.tcl: [$master getName] has no obstruction on M6"
  }
  lassign $core cx0 cy0 cx1 cy1
  set xmin [$box xMin]
  set ymin $cy0
  set xmax [$box xMax]
  if {$cx0 <= $xmin || $cx1 >= $xmax} {
    error "route_edges.tcl: [$master getName]'s obstruction leaves no strip at its edges"
  }
  foreach layer $layers {
    # west and east strips from the outline, each overlapping the block's
    # obstruction by the inset
    odb::dbObstruction_create $block $layer $xmin $ymin [expr {$cx0 + $inset}] $cy1
    odb::dbObstruction_create $block $layer [expr {$cx1 - $inset}] $ymin $xmax $cy1
    incr strips 2
  }
}
if {$strips == 0} {
  error "route_edges.tcl: no hardened block found"
}
puts "route_edges: $strips routing obstructions over the margins of the hardened blocks"
