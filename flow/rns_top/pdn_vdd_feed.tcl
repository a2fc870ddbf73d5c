# ============================================================================
# pdn_vdd_feed.tcl : VDD straps on M9 over the slices, band to channel
# ============================================================================

# The top's own cells in the channel between the slice rows draw VDD along
# that channel's M8 strap, which met the M9 straps of the vertical channels
# and margins only, about 150 um from the band's bumps: VDD dropped 13.4%
# at sign-off (run T7) and 21.1% by the project's own IR split on T9's tree
# database. The slices' M9 pairs stand every 25 um and leave about 19 um of
# M9 free between them. A VDD strap of mesh width goes in the middle of each
# such gap, from the band's VDD strap on M8 down across both rows to the
# south margin's, with a via onto each VDD strap of M8 that it crosses. No
# bump lands on these straps, since the slices' area is VDDS's.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set m8     [$tech findLayer M8]
set m9     [$tech findLayer M9]
set vdd    [$block findNet VDD]
set swire  [lindex [$vdd getSWires] 0]
set half   [expr {round(0.8 * $micron)}]

# VDD straps on M8 that run the die's width: the band's, the channel's and
# the south margin's
set die [$block getDieArea]
set rails {}
set via NULL
set via_area 0
foreach wire [$vdd getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape isVia]} {
      set candidate [$shape getBlockVia]
      if {$candidate ne "NULL" && [[$candidate getTopLayer] getName] eq "M9" \
            && [[$candidate getBottomLayer] getName] eq "M8"} {
        set area [expr {[$shape getDX] * [$shape getDY]}]
        if {$area > $via_area} {
          set via $candidate
          set via_area $area
        }
      }
    } elseif {[$shape getTechLayer] eq $m8 && [$shape getDX] > [$die dx] / 2} {
      lappend rails [list [$shape yMin] [$shape yMax]]
    }
  }
}
set rails [lsort -integer -index 0 $rails]
if {[llength $rails] < 3 || $via eq "NULL"} {
  error "pdn_vdd_feed.tcl: [llength $rails] VDD straps across the die on M8"
}
set bottom [lindex $rails 0 0]
set top    [lindex $rails end 1]

# Every shape on M9 of any net, to find the free gaps
set taken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend taken [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Middles of the gaps between the slices' pairs: 22.5 um past each 25 um
# step of the bump-aligned mesh (supply straps at 7.2 um past each step)
set pitch  [expr {round(25.0 * $micron)}]
set start  [expr {round(22.5 * $micron)}]
set keep   [expr {round(2.0 * $micron)}]
set straps 0
set vias   0
for {set x $start} {$x + $half < [$die xMax]} {incr x $pitch} {
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set clear 1
  foreach box $taken {
    lassign $box a b c d
    if {$a < $x1 + $keep && $c > $x0 - $keep && $b < $top && $d > $bottom} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    continue
  }
  odb::dbSBox_create $swire $m9 $x0 $bottom $x1 $top STRIPE
  incr straps
  foreach rail $rails {
    lassign $rail y0 y1
    odb::dbSBox_create $swire $via $x [expr {($y0 + $y1) / 2}] STRIPE
    incr vias
  }
}
puts "pdn_vdd_feed: $straps VDD straps on M9 over the slices, $vias vias onto the VDD straps of M8"
