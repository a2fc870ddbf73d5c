# ============================================================================
# layout_boxes.tcl : boxes of a database for the layout pictures
# ============================================================================

# Usage: RNS_ODB and RNS_BOXES set. One line a box: class and corners in nm.
read_db $::env(RNS_ODB)
set block  [ord::get_db_block]
set scale  [expr {1000.0 / [$block getDbUnitsPerMicron]}]
set out    [open $::env(RNS_BOXES) w]

proc box {out class rect} {
  upvar scale scale
  puts $out [format "%s %d %d %d %d" $class [expr {round([$rect xMin] * $scale)}] \
    [expr {round([$rect yMin] * $scale)}] [expr {round([$rect xMax] * $scale)}] \
    [expr {round([$rect yMax] * $scale)}]]
}

box $out die  [$block getDieArea]
box $out core [$block getCoreArea]

# ---------------------------------------------------------------- instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set class flop
  } elseif {[regexp {^(TAPCELL|FILL|DECAP)} $cell]} {
    set class tap
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set class buffer
  } else {
    set class logic
  }
  box $out $class [$inst getBBox]
}

# ---------------------------------------------------------------- grid and pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M5 M6 M7 M8 M9}} {
          box $out $layer $shape
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box $out pin $shape
    }
  }
}
close $out
