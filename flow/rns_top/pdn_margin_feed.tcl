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
