# ============================================================================
# pdn_join.tcl : join the slices' mesh across the channels
# ============================================================================

# pdngen keeps each slice grid apart from the others and from the core grid,
# so their M8 and M9 straps end short of each other at the slice edges. Each
# ground and switched strap is extended across such a gap to the next strap
# of its net in line, where no other net lies in between: the ground of the
# slices and of the top is then one mesh, and so is the switched rail.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set reach  [expr {round(60.0 * $micron)}]

# Boxes by layer and net: {net {x0 y0 x1 y1} ...}
proc mesh_boxes {block layer} {
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          lappend boxes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $boxes
}

# ---------------------------------------------------------------- channel between the rows
# The core grid's M9 straps stop at the slices, and pieces of them 10 um
# long stay in the channel between the rows, tied by vias to the channel's
# M8 pair. Each lies in line with a slice's VDDS strap and kept it from
# being joined across the channel, so the slices' VDDS grids were islands
# (run T7). The pieces carry nothing that the M8 pair does not, and go with
# their vias.
set row_gap_lo [[[$block findInst u_slice4] getBBox] yMax]
set row_gap_hi [[[$block findInst u_slice0] getBBox] yMin]
set stubs {}
set vias  {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9" \
          && [$shape yMin] >= $row_gap_lo && [$shape yMax] <= $row_gap_hi} {
      lappend stubs $shape
    }
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] || [$shape getBlockVia] eq "NULL" || [[[$shape getBlockVia] getTopLayer] getName] ne "M9"} {
      continue
    }
    foreach stub $stubs {
      if {[$shape xMin] < [$stub xMax] && [$shape xMax] > [$stub xMin] \
            && [$shape yMin] < [$stub yMax] && [$shape yMax] > [$stub yMin]} {
        lappend vias $shape
        break
      }
    }
  }
}
foreach shape [concat $vias $stubs] {
  odb::dbSBox_destroy $shape
}
# The core grid made pins of its M9 straps, these pieces too
set pin_boxes {}
foreach bterm [[$block findNet VDD] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9" && [$box yMin] >= $row_gap_lo && [$box yMax] <= $row_gap_hi} {
        lappend pin_boxes $box
      }
    }
  }
}
foreach box $pin_boxes {
  odb::dbBox_destroy $box
}
puts "pdn_join: [llength $stubs] VDD M9 pieces, [llength $vias] vias and [llength $pin_boxes] pin shapes removed from the channel between the rows"

# Gaps along the strap direction: M9 runs north, M8 east
foreach {layer_name axis} {M9 y M8 x} {
  set layer [$tech findLayer $layer_name]
  set boxes [mesh_boxes $block $layer_name]
  foreach net_name {VSS VDDS} {
    set net    [$block findNet $net_name]
    set swire  [lindex [$net getSWires] 0]
    set joints 0
    foreach lower $boxes {
      lassign $lower name x0 y0 x1 y1
      if {$name ne $net_name} {
        continue
      }
      # Along is the strap's direction, across its width
      if {$axis eq "y"} {
        set width [list $x0 $x1]
        set end $y1
      } else {
        set width [list $y0 $y1]
        set end $x1
      }
      set next {}
      foreach upper $boxes {
        lassign $upper other u0 v0 u1 v1
        if {$axis eq "y"} {
          set span [list $u0 $u1]
          set start $v0
        } else {
          set span [list $v0 $v1]
          set start $u0
        }
        if {$other eq $net_name && $span eq $width && $start > $end && $start - $end <= $reach} {
          if {$next eq "" || $start < $next} {
            set next $start
          }
        }
      }
      if {$next eq ""} {
        continue
      }
      if {$axis eq "y"} {
        set gap [list $x0 $end $x1 $next]
      } else {
        set gap [list $end $y0 $next $y1]
      }
      lassign $gap g0 h0 g1 h1
      set blocked 0
      foreach other $boxes {
        lassign $other name o0 p0 o1 p1
        if {$name ne $net_name && $o0 < $g1 && $o1 > $g0 && $p0 < $h1 && $p1 > $h0} {
          set blocked 1
        }
      }
      if {!$blocked} {
        odb::dbSBox_create $swire $layer $g0 $h0 $g1 $h1 STRIPE
        incr joints
      }
    }
    puts "pdn_join: $joints $net_name straps joined on $layer_name"
  }
}

# ---------------------------------------------------------------- switched rail across the rows
# The VDDS joins above tie each north slice to the south slice below it;
# the core grid's M8 in the vertical channels lies in line with the slices'
# M8 straps and keeps them from being joined east to west. One VDDS strap of
# mesh width runs along the channel between the rows, 1 um above the
# channel's VDD and VSS pair of the mesh (M8.S.8), with a via onto each VDDS
# join that crosses it, so that the eight slices share one switched grid.
set m8 [$tech findLayer M8]
set pair_top {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m8 \
            && [$shape yMin] >= $row_gap_lo && [$shape yMax] <= $row_gap_hi} {
        lappend pair_top [$shape yMax]
      }
    }
  }
}
if {$pair_top eq ""} {
  error "pdn_join.tcl: no M8 strap of the mesh in the channel between the rows"
}
set half [expr {round(0.8 * $micron)}]
set mid  [expr {[tcl::mathfunc::max {*}$pair_top] + round(1.0 * $micron) + $half}]
if {$mid + $half > $row_gap_hi - round(1.0 * $micron)} {
  error "pdn_join.tcl: no room for the VDDS strap above the channel's M8 pair"
}
set switched [$block findNet VDDS]
set swire [lindex [$switched getSWires] 0]
set via NULL
set crossings {}
foreach shape [$swire getWires] {
  if {[$shape isVia]} {
    # The largest of the slices' M8-to-M9 vias, a full crossing
    set candidate [$shape getBlockVia]
    if {$candidate ne "NULL" && [[$candidate getTopLayer] getName] eq "M9" \
          && [[$candidate getBottomLayer] getName] eq "M8"} {
      set area [expr {[$shape getDX] * [$shape getDY]}]
      if {$via eq "NULL" || $area > $via_area} {
        set via $candidate
        set via_area $area
      }
    }
  } elseif {[[$shape getTechLayer] getName] eq "M9" && [$shape yMin] <= $row_gap_lo && [$shape yMax] >= $row_gap_hi} {
    lappend crossings [expr {([$shape xMin] + [$shape xMax]) / 2}]
  }
}
if {$via eq "NULL" || [llength $crossings] < 2} {
  error "pdn_join.tcl: [llength $crossings] VDDS joins cross the channel between the rows"
}
set crossings [lsort -integer -unique $crossings]
odb::dbSBox_create $swire $m8 [expr {[lindex $crossings 0] - $half}] [expr {$mid - $half}] \
  [expr {[lindex $crossings end] + $half}] [expr {$mid + $half}] STRIPE
foreach x $crossings {
  odb::dbSBox_create $swire $via $x $mid STRIPE
}
puts "pdn_join: VDDS strap on M8 along the channel between the rows, [llength $crossings] vias"

# ---------------------------------------------------------------- switched rail pins
# Only the core grid makes pins of its M9 straps, so the switched rail gets
# its own on the slices' M9 straps, where its bumps land.
set layer    [$tech findLayer M9]
set switched [$block findNet VDDS]
set bterm    [$block findBTerm VDDS]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $switched VDDS]
}
$bterm setIoType INOUT
$bterm setSigType POWER
$switched setSpecial
set pin [odb::dbBPin_create $bterm]
foreach swire [$switched getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
      odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
$pin setPlacementStatus FIRM
puts "pdn_join: VDDS pins on [llength [$pin getBoxes]] M9 straps"

# VDD straps over the slices, from the band to the channel between the rows
source $::env(RNS_FLOW)/rns_top/pdn_vdd_feed.tcl

# A second VDD strap on M7 in the west margin, under its M9 strap
source $::env(RNS_FLOW)/rns_top/pdn_margin_feed.tcl
