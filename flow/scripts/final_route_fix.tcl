# ============================================================================
# final_route_fix.tcl : slew fixes and a new route for the nets that the
#                       route ECO left in violation
# ============================================================================

# The route ECO's detailed route (final_route_eco.tcl) ends with a few
# violations that its last iterations no longer move: in run T17 one M4
# spacing between net14160 and the routing obstruction over u_slice0's west
# strip (x = 11.94 to 12.00 um), in T16 that one and an M2 spacing of
# u_reply_merge/g_column[1].u_link/net15921 at u_slice1's west outline. A
# second detailed route in the route ECO's session stopped with a
# segmentation fault (T10), so this runs in the first Vt-swap pass, a
# session of its own.
#
# Run C8 showed two more things that belong here, each with its cause:
# 1. The router rebuilds a violation where it stood. C8's route ECO left
#    two M2 spacings against u_slice1's west strip (route_edges.tcl) at
#    x = 164.01 um (net13843 at y = 186.2 um, net21170 at y = 236.4 um):
#    each net comes down the M3 track at x = 163.989 um, next to the strip,
#    and turns onto M2 there, and the M2 end of the via stands 13 nm from
#    the strip. With their wires removed the router put both back at the
#    same places. A guard then keeps the router off the trap: for each
#    violation between a net and an obstruction, an obstruction 16 nm deep
#    along the whole side that the violation faces, on the violation's
#    layer and on the other of M2 and M4 (for a violation on M2 or M4;
#    M3 and M5 likewise), so that a via on the track next to the side can
#    no longer have its M2 or M4 end there. 16 nm lies beyond the 13 nm
#    (M2) and 7 nm (M4) that C8's via ends left, and within the room that
#    the ends of vias on the next track keep from the side (49 nm on M2,
#    43 nm on M4, less the spacings of 18 and 24 nm). Two trials on C8's
#    final database: a 50 nm guard 3 um either way of each violation let the
#    router move each via along the same M3 track to just past the guard
#    (the same two spacings at y = 189.5 and 239.7 um); a 50 nm guard on
#    M2 alone along the whole side shorted two nets whose vias on the next
#    track end 49 nm from the side, and net13843 turned on M4 instead, with
#    the same fault there (x = 164.009 um). The rows stop 1 um short of a
#    slice's outline (MACRO_ROWS_HALO_X), so a guard takes only routing
#    room. The guard alone was not enough either: in run C9's first pass
#    the router built each via on the same track again, now shorted to the
#    guard as well. Each net's M3 guide is a single column of global-
#    routing cells, 0.57 um wide, from x = 163.59 um to the strip, and the
#    router kept to the track next to the strip within it. In C8's route
#    only the two violators run on that M3 track (x = 163.989 um) along the
#    strip. Each such face therefore also gets a guard 8 nm wide on the
#    centre line of the next track of the layer that the violation's vias
#    reach (M3 for M2 and M4), so that a wire on it shorts, and the
#    violators' guides are widened by one cell on every side, so that the
#    router has the column's other tracks and the next column's.
# 2. Pins over the slew limit that no flavour swap mends. C8's sign-off
#    read 369.8 ps at SS on u_reply_merge/capture_data_q[1121]/SI (driven
#    by wire13534, a BUFx16f_SL 142 um away, whose wire runs 80 um of M3
#    up the channel at x = 163.8 um and 42 um east on M2 before it turns
#    back west on M4; 37.7 fF) and 360.8 ps on
#    u_reply_merge/g_column[1].u_link/_218_/B (a BUFx3 150 um south, across
#    u_slice1). The Vt-swap passes saw both: the first driver has no
#    faster flavour, and the second, made SLVT, stayed over. Each pin over
#    95% of the 320 ps limit at SS on the route ECO's extracted wires
#    now gets: a buffer of BUFx16f size in place of a smaller buffer that
#    drives it; else a repeater of the driver's cell (BUFx16f if the driver
#    is no buffer) halfway along one of the two L-shaped paths from the
#    driver to the pin, at a point clear of the slices (final_path_fixes.
#    tcl, rns_halfway), driving that pin alone. A pin that gets neither is
#    printed and left to the sign-off.
#
# A detailed route in a session of its own keeps the wires of every net
# that has them: on C8's final database, with the wires of net13843 and
# net21170 removed, the router (two iterations) changed those two nets and
# no other of the 36,612.
#
# The slews are read on the route ECO's extraction (6_final.spef) with
# the cells' limits and no SDC, ahead of final_eco.tcl's own timing setup:
# a pin's slew needs no clock. The new and resized cells are legalised with
# every other cell locked; the wires of every net whose pins were added,
# removed or moved are removed, the global route is updated incrementally,
# and the router then routes them and the violators' nets again. The new
# wires are extracted, in a session of its own on a copy of the database,
# and written over 6_final.spef, which final_eco.tcl
# then reads, so that the swaps of this pass and the passes after it see
# the new nets' wires.

# The 95% line that the swaps use as well (final_eco.tcl, pass 2 on)
proc rns_slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::with_output_to_variable slews {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $slews "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name lim slew]} {
      if {[lsearch -exact -index 0 $pins $name] < 0} {
        lappend pins [list $name $slew]
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "final_route_fix.tcl: unparsed slew report line: $line"
    }
  }
  return $pins
}

source $::env(RNS_FLOW)/scripts/final_path_fixes.tcl

proc rns_slew_fixes {limit} {
  set block [ord::get_db_block]
  set moved {}
  set touched {}
  set index 0
  foreach entry [rns_slew_pins $limit] {
    lassign $entry name slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      puts "final_route_fix: slew $slew ps at $name, a port or no single pin: left"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [rns_net_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      puts "final_route_fix: slew $slew ps at $name, net [$net getName] has no cell driver or a port: left"
      continue
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $cell -> size vt] && $size < 16} {
      if {[lsearch -exact $moved $inst] >= 0} {
        continue
      }
      set strong BUFx16f_ASAP7_75t_$vt
      replace_cell [rns_sta_object cells [$inst getName]] [lindex [get_lib_cells */$strong] 0]
      lappend moved $inst
      puts "final_route_fix: slew $slew ps at $name: driver [$inst getName] $cell to $strong"
      continue
    }
    set place [rns_halfway [rns_centre $driver] [rns_centre $iterm]]
    if {$place eq ""} {
      puts "final_route_fix: slew $slew ps at $name: driver [$inst getName] ($cell), no free place halfway: left"
      continue
    }
    if {![string match BUFx* $cell]} {
      set cell BUFx16f_ASAP7_75t_SL
    }
    incr index
    lappend touched [$net getName]
    insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -location [list [rns_um [lindex $place 0]] [rns_um [lindex $place 1]]] \
      -buffer_name slew_repeater_$index -net_name slew_repeated_$index
    # insert_buffer may add a number to the names given; the pin's new
    # driver is the repeater
    set repeater [rns_net_driver [$iterm getNet]]
    if {$repeater eq "NULL" || [$repeater getInst] eq $inst} {
      error "final_route_fix.tcl: no repeater drives $name after insert_buffer"
    }
    set repeater [$repeater getInst]
    lappend moved $repeater
    puts [format "final_route_fix: slew %s ps at %s: repeater %s (%s) at (%.2f, %.2f) um, driver %s" \
            $slew $name [$repeater getName] $cell [rns_um [lindex $place 0]] [rns_um [lindex $place 1]] [$inst getName]]
  }
  return [list $moved $touched]
}

# Guard obstructions for the violations between a net and an obstruction
proc rns_guards {markers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set depth [expr {round(0.016 * $micron)}]
  set partners {M2 {M2 M4} M4 {M2 M4} M3 {M3 M5} M5 {M3 M5}}
  # The routed layers that cross a violation's layer by vias and run along
  # the face
  set crossing {M2 {M3} M4 {M3} M3 {M2 M4} M5 {M4}}
  set guards 0
  set made {}
  # The obstructions as they stand, guards left out
  set obstructions [$block getObstructions]
  foreach marker $markers {
    lassign $marker layer_name x0 y0 x1 y1 obstructed
    if {!$obstructed} {
      continue
    }
    if {![dict exists $partners $layer_name]} {
      error "final_route_fix.tcl: violation with an obstruction on $layer_name, which has no guard rule"
    }
    set layer [$tech findLayer $layer_name]
    # The obstruction on that layer that touches the marker, and the side
    # of it that the marker faces
    set side {}
    foreach obstruction $obstructions {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {$x1 < [$box xMin] || $x0 > [$box xMax] || $y1 < [$box yMin] || $y0 > [$box yMax]} {
        continue
      }
      if {$x1 <= [$box xMin]} {
        set side [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
        set face [list W [$box xMin] [$box yMin] [$box yMax]]
      } elseif {$x0 >= [$box xMax]} {
        set side [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
        set face [list E [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$y1 <= [$box yMin]} {
        set side [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        set face [list S [$box yMin] [$box xMin] [$box xMax]]
      } elseif {$y0 >= [$box yMax]} {
        set side [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        set face [list N [$box yMax] [$box xMin] [$box xMax]]
      } else {
        # A short inside an obstruction faces no side; the widened guides
        # below serve it
        set side inside
        continue
      }
      break
    }
    if {$side eq "inside"} {
      puts [format "final_route_fix: violation on %s at (%.3f, %.3f) um lies inside an obstruction: no guard" \
              $layer_name [rns_um $x0] [rns_um $y0]]
      continue
    }
    if {![llength $side]} {
      error "final_route_fix.tcl: violation with an obstruction on $layer_name at ([rns_um $x0], [rns_um $y0]) touches none"
    }
    foreach name [dict get $partners $layer_name] {
      set key [concat $name $side]
      if {[lsearch -exact $made $key] >= 0} {
        continue
      }
      lappend made $key
      odb::dbObstruction_create $block [$tech findLayer $name] {*}$side
      incr guards
      puts [format "final_route_fix: guard on %s (%.3f, %.3f) to (%.3f, %.3f) um" $name \
              [rns_um [lindex $side 0]] [rns_um [lindex $side 1]] [rns_um [lindex $side 2]] [rns_um [lindex $side 3]]]
    }
    foreach name [dict get $crossing $layer_name] {
      set key [concat track $name $face]
      if {[lsearch -exact $made $key] >= 0} {
        continue
      }
      lappend made $key
      incr guards [rns_track_guard $name $face]
    }
  }
  return $guards
}

# A guard 8 nm wide on the centre line of the track of the named layer that
# lies next to the face {W|E|S|N coordinate low high}: the nearest track
# whose wire keeps the layer's spacing from the face, along the face's
# whole length. A wire on that track then shorts to it.
proc rns_track_guard {layer_name face} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "final_route_fix.tcl: no tracks on $layer_name"
  }
  lassign $face dir at low high
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set half [expr {round(0.004 * [$block getDbUnitsPerMicron])}]
  set track ""
  if {$dir in {W E}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  foreach t $tracks {
    if {$dir in {W S} && $t + $reach <= $at && ($track eq "" || $t > $track)} {
      set track $t
    }
    if {$dir in {E N} && $t - $reach >= $at && ($track eq "" || $t < $track)} {
      set track $t
    }
  }
  if {$track eq ""} {
    error "final_route_fix.tcl: no $layer_name track beside the face $face"
  }
  if {$dir in {W E}} {
    set box [list [expr {$track - $half}] $low [expr {$track + $half}] $high]
  } else {
    set box [list $low [expr {$track - $half}] $high [expr {$track + $half}]]
  }
  odb::dbObstruction_create $block $layer {*}$box
  puts [format "final_route_fix: guard on the %s track at %.3f um beside the %s face at %.3f um, from %.3f to %.3f um" \
          $layer_name [rns_um $track] $dir [rns_um $at] [rns_um $low] [rns_um $high]]
  return 1
}

# The guides of each violator's net, widened by one global-routing cell on
# every side, so that the router can leave the track on which it built the
# violation. Added after the incremental global route, which rewrites the
# guides of the nets that it routes (the violators' nets keep their pins, so
# it does not route them).
proc rns_widen_guides {names} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "final_route_fix.tcl: no global-routing grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die [$block getDieArea]
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "final_route_fix.tcl: $name has no guides to widen"
    }
    foreach guide $guides {
      set box [$guide getBox]
      set rect [odb::Rect]
      $rect init [expr {max([$die xMin], [$box xMin] - $step_x)}] [expr {max([$die yMin], [$box yMin] - $step_y)}] \
                 [expr {min([$die xMax], [$box xMax] + $step_x)}] [expr {min([$die yMax], [$box yMax] + $step_y)}]
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect 0
      incr added
    }
  }
  puts "final_route_fix: $added guides widened by one cell ([rns_um $step_x] x [rns_um $step_y] um) on [llength $names] nets"
  return $added
}

# Reads the router's report of the route ECO: the nets that its
# violations name, and the markers as {layer x0 y0 x1 y1 obstructed}
proc rns_read_violations {report} {
  if {![file exists $report]} {
    error "final_route_fix.tcl: no router report $report"
  }
  set f [open $report]
  set text [read $f]
  close $f
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  set markers {}
  set count 0
  set obstructed 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr count
      set obstructed 0
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set obstructed [regexp {obstruction:} $sources]
      foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
                         [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] $obstructed]
    } elseif {[string trim $line] ne ""} {
      error "final_route_fix.tcl: unparsed line in $report: $line"
    }
  }
  if {[llength $markers] != $count} {
    error "final_route_fix.tcl: $count violations in $report, [llength $markers] with a box"
  }
  if {$count && ![llength $names]} {
    error "final_route_fix.tcl: $count violations in $report name no net"
  }
  return [list $names $markers]
}

# The whole fix: rns_reroute_violations report out, as final_eco.tcl calls
# it in its first pass. Returns the number of nets routed again; 0 when
# nothing was to be done.
proc rns_reroute_violations {report out} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/6_final.spef
  lassign [rns_read_violations $report] names markers
  puts "final_route_fix: [llength $markers] violations after the route ECO, naming [llength $names] nets"
  read_spef $spef

  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
  lassign [rns_slew_fixes [expr {0.95 * 320}]] moved touched
  set guards [rns_guards $markers]
  if {![llength $moved] && ![llength $names]} {
    puts "final_route_fix: no slew fix and no violation: nothing routed again"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    return 0
  }

  # Only the new and resized cells move
  set kept {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  set before {}
  foreach inst $moved {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $moved {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    puts [format "final_route_fix: %s placed at (%.2f, %.2f) um, %.2f um from its place" [$inst getName] \
            [rns_um $nx] [rns_um $ny] [rns_um [expr {abs($nx - $x) + abs($ny - $y)}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name $names {
    if {[lsearch -exact $touched $name] < 0} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "final_route_fix.tcl: $name is no net"
    }
    if {[$net isSpecial]} {
      error "final_route_fix.tcl: $name is a supply net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "final_route_fix: [llength $moved] cells added or resized, $guards guards, wires of [llength $touched] nets removed: [join $touched {, }]"
  global_route -end_incremental
  rns_widen_guides $names

  source $::env(RNS_FLOW)/scripts/detail_route_layers.tcl
  set route_args [list -output_drc $out]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
  }
  file delete -force $out
  detailed_route {*}$route_args
  set left 0
  if {[file exists $out]} {
    set f [open $out]
    set left [regexp -all -line {^violation type:} [read $f]]
    close $f
  }
  puts "final_route_fix: $left violations after the new route"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # extract_parasitics drops the router's patches from the database's
  # wires, and this session writes the database after it: in run C9's first
  # full run (B) sign-off's LVS found 6 wires, vias or pins of the database
  # missing from the GDS (e.g. a 3 nm M2 piece of net12052 at (314.07,
  # 155.75) um). The extraction therefore runs in a session of its own on a
  # copy of the routed database.
  set copy $::env(RESULTS_DIR)/6_0_route_fix_extract.odb
  set script $::env(OBJECTS_DIR)/6_0_route_fix_extract.tcl
  set log $::env(LOG_DIR)/6_0_route_fix_extract.log
  write_db $copy
  set f [open $script w]
  puts $f "read_db [list $copy]"
  puts $f "define_process_corner -ext_model_index 0 X"
  puts $f "extract_parasitics -ext_model_file [list $::env(RCX_RULES)]"
  puts $f "write_spef [list $spef]"
  close $f
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  if {[catch {exec $openroad -no_init -threads $threads -exit $script > $log 2>@1} message]} {
    error "final_route_fix.tcl: the extraction session failed ($message); see $log"
  }
  file delete $copy
  read_spef $spef
  set remaining [rns_slew_pins [expr {0.95 * 320}]]
  puts "final_route_fix: [llength $remaining] pins over 95% of the slew limit on the new extraction: $remaining"
  return [llength $touched]
}
