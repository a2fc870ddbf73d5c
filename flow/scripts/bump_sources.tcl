# ============================================================================
# bump_sources.tcl : bump feed points of the top's mesh for sign-off
# ============================================================================

# Usage: RNS_ODB set. Prints the [power] sources of the sign-off
# configuration, for the specification's bump plan: one bump every 50 um
# from (35, 32) um, each fed at the points of its own net's M9 strap under
# the pad. Over a slice the bumps alternate from VDDS at its south-west
# corner, so that every slice gets VDDS at its corners and centre; in the
# band they alternate VDD and VSS from the west.
read_db $::env(RNS_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set pitch  50.0
set x0     35.0
set y0     32.0
set width  [expr {([$die xMax] - [$die xMin]) / double($micron)}]
set height [expr {([$die yMax] - [$die yMin]) / double($micron)}]

# M9 boxes of each supply net
set straps {}
foreach name {VDD VDDS VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# The net of the bump at a point
proc bump_net {block x y column pitch micron} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x * $micron > [$box xMin] && $x * $micron < [$box xMax] &&
        $y * $micron > [$box yMin] && $y * $micron < [$box yMax]} {
      set across [expr {int(($x * $micron - [$box xMin]) / ($pitch * $micron))}]
      set up     [expr {int(($y * $micron - [$box yMin]) / ($pitch * $micron))}]
      return [expr {($across + $up) % 2 ? "VSS" : "VDDS"}]
    }
  }
  return [expr {$column % 2 ? "VSS" : "VDD"}]
}

set points {}
set bumps  {}
for {set column 0} {$x0 + $column * $pitch < $width} {incr column} {
  for {set row 0} {$y0 + $row * $pitch < $height} {incr row} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set net [bump_net $block $x $y $column $pitch $micron]
    set along [expr {$net eq "VSS" ? 2.0 : -2.0}]
    set fed 0
    foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
      set px [expr {round(($x + $along) * $micron)}]
      set py [expr {round(($y + $offset) * $micron)}]
      foreach box [dict get $straps $net] {
        lassign $box a b c d
        if {$px >= $a && $px <= $c && $py >= $b && $py <= $d} {
          dict lappend points $net [format {["M9", %.1f, %.1f]} [expr {$px / double($micron)}] [expr {$py / double($micron)}]]
          incr fed
          break
        }
      }
    }
    if {!$fed} {
      error "bump_sources: the $net bump at ($x, $y) lands on no M9 strap of $net"
    }
    dict incr bumps $net
  }
}
puts "# bumps: [join [lmap net {VDD VDDS VSS} {list $net [dict get $bumps $net]}] {, }]"
foreach net {VDD VDDS VSS} {
  puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
