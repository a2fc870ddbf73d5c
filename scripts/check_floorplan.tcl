# ============================================================================
# check_floorplan.tcl : placed slice against floorplan and scan targets
# ============================================================================

# Usage: RNS_ODB=<placed slice database> openroad -exit scripts/check_floorplan.tcl
# Reads the flow's settings from flow/rns_slice/config.mk; exits 1 on any miss.
set root [file dirname [file dirname [file normalize [info script]]]]
set settings {}
set config [open $root/flow/rns_slice/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $::env(RNS_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses 0

proc result {item passed text} {
  upvar misses misses
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr misses
  }
}

proc um {value} {
  upvar micron micron
  return [expr {$value / double($micron)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core. At placement the tree, hold buffers
# and routing repair are still to come, so the window sits below and around
# the 56% that the routed layout must reach.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization >= 50.0 && $utilization <= 58.0}] \
  [format "%.1f%% of %.0f um2 (placed window 50 to 58%%)" $utilization [expr {$core_area / $micron / $micron}]]

set aspect [expr {double([$die dx]) / [$die dy]}]
result utilization [expr {$aspect >= 0.9 && $aspect <= 1.1}] \
  [format "die %.2f x %.2f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]

# ============================================================================
# Macro orientation and places
# ============================================================================

set expected {u_bank0/u_ram MY u_bank1/u_ram R0 u_bank2/u_ram MY u_bank3/u_ram R0}
set previous_x -1
dict for {name orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result orientation 0 "$name is missing"
    continue
  }
  set box [$inst getBBox]
  result orientation [expr {[$inst getOrient] eq $orientation}] \
    "$name is [$inst getOrient], expected $orientation"
  result orientation [expr {abs([$box yMin] - [$core yMin]) <= $micron / 10}] \
    [format "%s stands at y %.3f um, core edge %.3f um" $name [um [$box yMin]] [um [$core yMin]]]
  result orientation [expr {[$box xMin] > $previous_x}] \
    [format "%s at x %.3f um, west to east in bank order" $name [um [$box xMin]]]
  set previous_x [$box xMin]
}
result orientation [expr {[llength $macros] == 4}] "[llength $macros] macros in the slice"

# ============================================================================
# Keep-outs
# ============================================================================

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      incr rows
    }
  }
  result keepout [expr {![llength $intruders] && !$rows}] \
    "[$macro getName]: [llength $intruders] cells and $rows rows inside the [um $halo_x] um halo [lrange $intruders 0 2]"
}

# ============================================================================
# Pin sides and layers
# ============================================================================

set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne "M6"} {
          lappend misplaced "[$bterm getName] on $layer"
        }
      } elseif {[$box yMax] != [$die yMax] || $layer ne "M5" \
                || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
        lappend misplaced "[$bterm getName] at [um [$box xMin]] [um [$box yMin]] on $layer"
      }
    }
  }
}
result pins [expr {![llength $misplaced] && $supply_pins > 0}] \
  "[llength [$block getBTerms]] ports, signal pins on the north edge on M5, $supply_pins supply pins on M6; [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# ============================================================================
# Routing layers
# ============================================================================

result layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "flow routes up to [dict get $settings MAX_ROUTING_LAYER]"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M6] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? "NULL" : [$shape getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
}
result layers [expr {![llength $above]}] "[llength $above] supply shapes above M6 [lrange $above 0 2]"

# A track is lost to the grid when a signal wire on it would come closer to
# a strap than the layer's spacing; at least 85% must stay free.
foreach layer_name {M5 M6} {
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend straps [expr {$vertical ? [list [$shape xMin] [$shape xMax]] : [list [$shape yMin] [$shape yMax]]}]
        }
      }
    }
  }
  set low  [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set inside 0
  set lost 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr inside
    foreach strap $straps {
      if {$track > [lindex $strap 0] - $clearance && $track < [lindex $strap 1] + $clearance} {
        incr lost
        break
      }
    }
  }
  set free [expr {100.0 * ($inside - $lost) / $inside}]
  result layers [expr {$free >= 85.0}] [format "%s: %.1f%% of %d tracks free of supply straps" $layer_name $free $inside]
}

# ============================================================================
# Scan chains
# ============================================================================

# From scan_in[k], through buffers and inverters, to a scan input, then from
# each flop's QN to the next, until scan_out[k].
proc successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[successors [$out getNet]]
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
    result scan 0 "[$inst getName] is a $cell, not a scan flop"
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chains\]"] getNet]
  set length 0
  set end ""
  while {1} {
    if {$net eq "NULL"} {
      set end "an open output after $length flops"
      break
    }
    set next [successors $net]
    if {[llength $next] != 1} {
      set end "a fork or a break into [llength $next] loads after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      set end "$name, seen twice"
      break
    }
    dict incr flops $name
    incr length
    set net [[$object findITerm QN] getNet]
  }
  result scan [expr {$end eq "scan_out\[$chains\]"}] "chain $chains: $length flops from scan_in\[$chains\] to $end"
  incr chains
}
set unchained [llength [lmap {name count} $flops {if {$count != 1} {set name} else continue}]]
result scan [expr {$chains == 8 && $unchained == 0}] \
  "$chains chains, [dict size $flops] scan flops, $unchained on no chain"

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
