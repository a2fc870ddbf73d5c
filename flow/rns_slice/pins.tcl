# ============================================================================
# pins.tcl : slice signal pins on the north edge
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set north  [expr {[$die yMax] / double($micron)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]

# Groups from west to east; the control group with core_clk stands at the
# centre of the edge.
set groups {
  load    {load_valid load_index load_data load_credit}
  request {req_valid req_data req_credit}
  control {core_clk rst cfg_chip cfg_slice idle}
  reply   {rep_grant rep_pending rep_single rep_valid rep_data rep_mask}
  scan    {scan_en scan_in scan_out}
}

# Pins on every fourth M5 track, groups twelve tracks apart
set track_offset 0.012
set track_pitch  0.048
set pin_tracks   4
set gap_tracks   12

# ---------------------------------------------------------------- pins by group
set placed {}
dict for {group ports} $groups {
  set pins {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port || [regexp "^${port}\\\[(\\d+)\\\]$" $name -> index]} {
        if {$name eq $port} {
          set index 0
        }
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins.tcl: no port $port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  dict set placed $group $pins
}

# ---------------------------------------------------------------- place
set ahead 0
foreach group {load request} {
  incr ahead [llength [dict get $placed $group]]
}
set ahead [expr {$ahead * $pin_tracks + 2 * $gap_tracks \
                 + [llength [dict get $placed control]] * $pin_tracks / 2}]
set track [expr {round(($centre - $track_offset) / $track_pitch) - $ahead}]

dict for {group pins} $placed {
  foreach pin $pins {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x $north] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr track $pin_tracks
  }
  incr track [expr {$gap_tracks - $pin_tracks}]
}

# ---------------------------------------------------------------- every signal pin placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: [$bterm getName] belongs to no group"
  }
}
