# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# Ports of one name pattern in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [regexp "^${pattern}\\\[(\\d+)\\\]$" $name -> index]} {
        if {$name eq $pattern} {
          set index 0
        }
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins.tcl: no port $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# A row of pins centred at a point of one edge, eight tracks apart
proc edge_row {names edge centre} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  if {$edge in {north south}} {
    set layer M5
    set offset 0.012
    set size {0.024 0.192}
  } else {
    set layer M4
    set offset 0.012
    set size {0.192 0.024}
  }
  set step  0.048
  set track [expr {round(($centre - $offset) / $step) - 4 * [llength $names]}]
  foreach name $names {
    set along [expr {$offset + $track * $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
      south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
      west  { set location [list [expr {[$die xMin] / double($micron)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr track 8
  }
}

set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]

# ---------------------------------------------------------------- north
# Replies at the centre around core_clk, request ports either side
set reply  [ports {rep_valid rep_ready rep_data rep_mask}]
set half   [expr {[llength $reply] / 2}]
set north  [concat [ports {req0_valid req0_ready req0_data}] [lrange $reply 0 [expr {$half - 1}]] \
                   core_clk [lrange $reply $half end] [ports {req1_valid req1_ready req1_data}]]
edge_row $north north $middle_x

# ---------------------------------------------------------------- west
edge_row [ports {load_valid load_ready load_addr load_data}] west $middle_y

# ---------------------------------------------------------------- south
set south [ports {rst_n ring_clk ring_rst_n ring_in ring_out ring_shift ring_update
                  pwr_off_req pwr_off_ack scan_en scan_in scan_out}]
edge_row $south south $middle_x

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: [$bterm getName] has no edge"
  }
}
