# ============================================================================
# pdn_margin_feed.tcl : second VDD strap on M7 in the west margin
# ============================================================================

# The west margin's cells reach VDD through its one M7 strap of the core
# grid, at x = 3.35 um, while its M9 VDD strap of the mesh stands at
# x = 8.0 um and the cells reach to the slices' edge at 12 um: the current
# of a cell near the edge runs about 9 um along a 288 nm M6 strap to that
# M7. The worst VDD node of run T12 was such a cell (place9674 at
# (10.53, 184.68) um, 16.3 mV, 2.33% against the top's 1.8%). A second VDD
# strap on M7 is laid under the M9 strap, over the margin's whole height,
# with the grid's own vias onto every VDD strap of M6 and M8 that it
# crosses; the M8 straps there already reach the M9 strap, so the stack
# M9-M8-M7-M6 stands within 4.5 um of the margin's cells.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set m6     [$tech findLayer M6]
set m7     [$tech findLayer M7]
set m8     [$tech findLayer M8]
set m9     [$tech findLayer M9]
set vdd    [$block findNet VDD]
set swire  [lindex [$vdd getSWires] 0]
set west   [expr {[[[$block findInst u_slice4] getBBox] xMin]}]

# The margin's existing M7 and M9 VDD straps, and one via of each kind that
# the grid put onto its M7 strap
set m7_strap {}
set m9_strap {}
set via67 NULL
set via78 NULL
set m6_straps {}
set m8_straps {}
foreach wire [$vdd getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape isVia]} {
      set via [$shape getBlockVia]
      if {$via eq "NULL" || [$shape xMax] > $west} {
        continue
      }
      set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      if {$layers eq "M6-M7"} {
        set via67 $via
      } elseif {$layers eq "M7-M8"} {
        set via78 $via
      }
      continue
    }
    set layer [$shape getTechLayer]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape xMax] > $west} {
      continue
    }
    if {$layer eq $m7 && [$shape getDY] > [[$block getDieArea] dy] / 2} {
      set m7_strap $box
    } elseif {$layer eq $m9 && [$shape getDY] > [[$block getDieArea] dy] / 2} {
      set m9_strap $box
    }
  }
}
if {$m7_strap eq "" || $m9_strap eq "" || $via67 eq "NULL" || $via78 eq "NULL"} {
  error "pdn_margin_feed.tcl: the west margin has no M7 or M9 VDD strap, or no via onto its M7"
}

# The new strap: the existing M7 strap's width and height, centred under
# the M9 strap
lassign $m7_strap ax0 ay0 ax1 ay1
lassign $m9_strap bx0 by0 bx1 by1
set centre [expr {($bx0 + $bx1) / 2}]
set half   [expr {($ax1 - $ax0) / 2}]
set x0 [expr {$centre - $half}]
set x1 [expr {$centre + $half}]

# Nothing else of any supply net may stand on M7 near it
set clear [expr {round(1.0 * $micron)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m7 \
            && [$shape xMin] < $x1 + $clear && [$shape xMax] > $x0 - $clear \
            && [$shape yMin] < $ay1 && [$shape yMax] > $ay0} {
        error "pdn_margin_feed.tcl: [$net getName] on M7 at [$shape xMin] to [$shape xMax] is in the way"
      }
    }
  }
}
odb::dbSBox_create $swire $m7 $x0 $ay0 $x1 $ay1 STRIPE

# Vias onto every VDD strap of M6 and M8 that covers the new strap
set vias 0
foreach wire [$vdd getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {$layer ne $m6 && $layer ne $m8} {
      continue
    }
    if {[$shape xMin] > $x0 || [$shape xMax] < $x1 || [$shape yMin] < $ay0 || [$shape yMax] > $ay1} {
      continue
    }
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$layer eq $m6} {
      odb::dbSBox_create $swire $via67 $centre $y STRIPE
    } else {
      odb::dbSBox_create $swire $via78 $centre $y STRIPE
    }
    incr vias
  }
}
if {$vias == 0} {
  error "pdn_margin_feed.tcl: no VDD strap of M6 or M8 crosses the new strap"
}
puts [format "pdn_margin_feed: VDD strap on M7 at x = %.3f to %.3f um, %d vias" \
        [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] $vias]

# ---------------------------------------------------------------- west margin M9
# With the specification's bump plan the west margin's cells draw VDD from
# the band's bumps over 120 to 150 um of the margin. In run C1 the worst VDD
# node was there: clkbuf_3_4_0_clkregion_west_net at (4.75, 187.38) um,
# 12.8 mV, 1.83% against the top's 1.8%, beside ten more BUFx24 of the
# clkregion_west tree; the margin's nodes read 4.3 mV at the band and
# 12.4 mV where the margin meets the channel between the rows, while with
# the supply held on the margin's M9 strap beside them the same cells read
# 2.7 mV at most: the drop lies in the margin's height, which one M9 strap
# of the mesh (1.6 um) and two M7 straps carry. Two more VDD straps on M9
# widen it, each 1 um (M9.S.8) from every other M9 shape:
#   - east of the mesh strap, 2 um wide (M9.W.5), beside each slice row,
#     between the mesh's ground pieces in the band, the channel and the
#     south margin;
#   - west of the ground strap that runs along the core's edge, of mesh
#     width, over the margin's whole height and into the band.
# Each VDD strap of M8 in the margin that ends at the mesh strap, or at
# the core's edge, is extended under the new strap, 1 um clear of every
# other M8 shape, and joined to it by the mesh's M8-to-M9 via. Only M8 and
# M9 change, which carry no signals in the top (MAX_ROUTING_LAYER = M7), so
# placement and routing are those of a run without them.
# Measured on C1's routed top with sign-off's per-instance power at 1x and
# its bump points: worst VDD 12.8 mV as sign-off read it; 11.8 mV with the
# east strap; 10.9 mV (1.55%) with both.
set space [expr {round(1.0 * $micron)}]
lassign $m9_strap mx0 my0 mx1 my1

# The M8-to-M9 via of the mesh strap, the largest on VDD in the margin
set via89 NULL
set via_area 0
foreach wire [$vdd getSWires] {
  foreach shape [$wire getWires] {
    if {![$shape isVia] || [$shape xMax] > $west} {
      continue
    }
    set candidate [$shape getBlockVia]
    if {$candidate ne "NULL" && [[$candidate getBottomLayer] getName] eq "M8" \
          && [[$candidate getTopLayer] getName] eq "M9"} {
      set area [expr {[$shape getDX] * [$shape getDY]}]
      if {$area > $via_area} {
        set via89 $candidate
        set via_area $area
      }
    }
  }
}
if {$via89 eq "NULL"} {
  error "pdn_margin_feed.tcl: no M8-to-M9 via on VDD in the west margin"
}

# Shapes on M8 and M9 of every supply net
proc margin_shapes {block layer} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend found [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $found
}

# East of the mesh strap, of M9's widest
set plans {}
set width [expr {round(2.0 * $micron)}]
set ex0 [expr {$mx1 + $space}]
set ex1 [expr {$ex0 + $width}]
if {$ex1 > $west} {
  error "pdn_margin_feed.tcl: no room for a VDD strap on M9 between the mesh strap and the slices"
}
lappend plans [list $ex0 $ex1 [expr {$my0 + $space}] $my1 east]

# West of the core edge's ground strap, of mesh width, from the die's edge
set edge NULL
foreach shape [margin_shapes $block $m9] {
  lassign $shape net a b c d
  if {$c < $mx0 && ($edge eq "NULL" || $a < [lindex $edge 1])} {
    set edge $shape
  }
}
if {$edge eq "NULL"} {
  error "pdn_margin_feed.tcl: no M9 shape west of the mesh strap"
}
set wx1 [expr {[lindex $edge 1] - $space}]
set wx0 [expr {$wx1 - ($mx1 - $mx0)}]
if {$wx0 < [[$block getDieArea] xMin]} {
  error "pdn_margin_feed.tcl: no room for a VDD strap on M9 west of [lindex $edge 0] at x = [expr {[lindex $edge 1] / double($micron)}]"
}
lappend plans [list $wx0 $wx1 $my0 $my1 west]

# Each strap is laid on M9 from x0 to x1 in the free spans along y0..y1
# (at least 20 um each); then each VDD strap of M8 whose end (east end for
# the east strap, west end for the west one) lies between the new strap and
# the mesh strap is extended under it, with a via. The straps are planned
# first and laid in order, each seeing the shapes laid before it. The file
# is sourced inside the flow's procedure, so this stays inline.
foreach plan $plans {
  lassign $plan x0 x1 y0 y1 side
  set blocks {}
  foreach shape [margin_shapes $block $m9] {
    lassign $shape net a b c d
    if {$a < $x1 + $space && $c > $x0 - $space} {
      lappend blocks [list [expr {$b - $space}] [expr {$d + $space}]]
    }
  }
  set spans {}
  set from $y0
  foreach blocked [lsort -integer -index 0 $blocks] {
    lassign $blocked b0 b1
    if {$b0 - $from >= 20 * $micron} {
      lappend spans [list $from [expr {min($b0, $y1)}]]
    }
    set from [expr {max($from, $b1)}]
  }
  if {$y1 - $from >= 20 * $micron} {
    lappend spans [list $from $y1]
  }
  if {$spans eq ""} {
    error "pdn_margin_feed.tcl: no free span for a VDD strap on M9 at x = [expr {$x0 / double($micron)}]"
  }
  set m8_shapes [margin_shapes $block $m8]
  set joins 0
  set length 0
  foreach span $spans {
    lassign $span s0 s1
    odb::dbSBox_create $swire $m9 $x0 $s0 $x1 $s1 STRIPE
    incr length [expr {$s1 - $s0}]
    foreach strap $m8_shapes {
      lassign $strap net a b c d
      if {$net ne "VDD" || $b < $s0 || $d > $s1} {
        continue
      }
      if {$side eq "east"} {
        if {$c < $mx0 || $c > $mx1} {
          continue
        }
        set patch [list $c $b $x1 $d]
      } else {
        if {$a <= $x1 || $a >= $mx0} {
          continue
        }
        set patch [list $x0 $b $a $d]
      }
      lassign $patch p0 q0 p1 q1
      set free 1
      foreach other $m8_shapes {
        lassign $other onet e f g h
        if {$other ne $strap && $e < $p1 + $space && $g > $p0 - $space && $f < $q1 + $space && $h > $q0 - $space} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      odb::dbSBox_create $swire $m8 $p0 $q0 $p1 $q1 STRIPE
      odb::dbSBox_create $swire $via89 [expr {($x0 + $x1) / 2}] [expr {($b + $d) / 2}] STRIPE
      incr joins
    }
  }
  if {$joins == 0} {
    error "pdn_margin_feed.tcl: the VDD strap on M9 at x = [expr {$x0 / double($micron)}] joins no M8 strap"
  }
  puts [format "pdn_margin_feed: VDD strap on M9 at x = %.3f to %.3f um, %d pieces, %.1f um long, %d M8 straps joined" \
          [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] [llength $spans] \
          [expr {$length / double($micron)}] $joins]
}
