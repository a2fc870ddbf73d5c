# ============================================================================
# final_path_fixes.tcl : placement and buffering fixes of the route ECO
# ============================================================================

# The route ECO (final_route_eco.tcl) repairs with sizing and threshold-
# voltage swaps only, so a path whose delay lies in a cell's place or in a
# long wire stays as global placement and the repair after global routing
# left it. Run C3 showed three such cases, each with its cause:
#
# 1. Each clamp's scan-open gate (u_clamp*/u_scan_open, iso_n OR scan_en)
#    drives the clamp's eight scan-out ANDs, which global_place_edge.tcl
#    puts at the slice's scan pins after global placement; the gate stays
#    where global placement left it, between iso_n in the north margin and
#    scan_en from the south edge. u_clamp3's gate stood at (564, 156) um,
#    150 um south of its ANDs at (595, 305), and the detour of iso_n[3]
#    through it cost about 440 ps: setup -128.7 ps (func, SS) on every
#    chain's hop from u_clamp3 to u_slice4/scan_in. scan_en is held by case
#    analysis in every mode, so its wire to the gate is never timed: the
#    gate belongs beside its ANDs.
# 2. The nine scan_out ports are driven from the chain tails' flops in the
#    channel between the slice rows, about 160 um north of the pins. One of
#    the nine nets was routed down the 12 um channel on one 4.9 kohm run
#    and its pin read 357.3 ps of slew at SS against 320.
# 3. slice_load_valid[3] runs from u_load_route at the west end of the
#    channel to u_slice3's pin, over 600 um, through buffers that the
#    repair had already made BUFx16f; its last wire of 144 um took 62 ps,
#    and setup was -6.9 ps (func and func_off, SS). In C4, with fixes 1
#    and 2 alone, it was -7.7 ps after the Vt swaps.
# 4. In C7 global placement left u_load_route/credit_back_q[3] in the
#    north margin at (286, 305) um, 365 um from the load broadcast's gates
#    at the west end of the channel that it feeds; its output ran there
#    through six buffers and back east to u_slice3/load_valid, and setup
#    on that path was -164.5 ps after the repair at global route.

# True for a buffer of the library
proc rns_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# Centre of an instance or of an instance pin, in database units
proc rns_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rns_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Only outputs of instances drive a net here; ports are named apart
proc rns_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The timing object of a database name: the name as a pattern first, then
# with its brackets escaped (a port's net is named bare)
proc rns_sta_object {kind name} {
  set found [get_$kind -quiet $name]
  if {[llength $found] != 1} {
    set found [get_$kind -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $found] != 1} {
    error "final_path_fixes.tcl: $name names [llength $found] $kind"
  }
  return $found
}

# Remove the named buffers in the database: the loads of each one's output
# net join its input net, and the buffer and its output net go. (The
# resizer's remove_buffers stops here with EST-0104, inconsistent
# parasitics state, once the SPEF is read; with no name it would remove
# every buffer of the design.)
proc rns_remove_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![rns_is_buffer $inst]} {
      error "final_path_fixes.tcl: $name is no buffer"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      error "final_path_fixes.tcl: buffer $name has an open pin or drives a port"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $names]
}

# True when a net comes from the named input port through buffers only
proc rns_from_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [rns_net_driver $net]
    if {$driver eq "NULL" || ![rns_is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# ---------------------------------------------------------------- 1
# Each scan-open gate farther than limit um from the centre of its ANDs
# moves there (detailed placement legalises it). The buffers between the
# gate and its ANDs go, and so do the buffers ahead of its iso_n pin that
# drive nothing else; repair_design then buffers the new wires by their
# slew and load. Returns the names of the nets that changed or went, for
# rns_spef_without.
proc rns_clamp_gates_beside_ands {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match u_clamp*/u_scan_open [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 8} {
    error "final_path_fixes.tcl: [llength $gates] scan-open gates, 8 expected"
  }
  set changed {}
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set clamp [lindex [split [$gate getName] /] 0]
    # Loads behind the buffers of the gate's output
    set loads {}
    set after {}
    set queue [list [[$gate findITerm Y] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[llength [$net getBTerms]]} {
        error "final_path_fixes.tcl: [$gate getName] drives the port net [$net getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[rns_is_buffer $inst]} {
          lappend after [$inst getName]
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match "$clamp/g_scan_out*u_and" [$inst getName]] && [[$iterm getMTerm] getName] eq "B"} {
          lappend loads $inst
        } else {
          error "final_path_fixes.tcl: [$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName], not a scan-out AND of $clamp"
        }
      }
    }
    if {[llength $loads] == 0} {
      error "final_path_fixes.tcl: [$gate getName] drives no scan-out AND"
    }
    set x 0
    set y 0
    foreach inst $loads {
      lassign [rns_centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [rns_centre $gate] gx gy
    set distance [rns_um [expr {abs($gx - $x) + abs($gy - $y)}]]
    if {$distance <= $limit} {
      puts [format "final_path_fixes: %s is %.1f um from its %d ANDs, kept" [$gate getName] $distance [llength $loads]]
      continue
    }
    # Buffers ahead of pin A that drive only the next one towards the gate
    set before {}
    set iterm [$gate findITerm A]
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        break
      }
      set driver [rns_net_driver $net]
      if {$driver eq "NULL" || ![rns_is_buffer [$driver getInst]]} {
        break
      }
      lappend before [[$driver getInst] getName]
      set iterm [[$driver getInst] findITerm A]
    }
    foreach pin {A B Y} {
      lappend changed [[[$gate findITerm $pin] getNet] getName]
    }
    foreach name [concat $after $before] {
      set inst [$block findInst $name]
      lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    # The gate's scan_en pin joins the net of its slice's scan_en pin,
    # which ends beside the ANDs, when both nets come from the scan_en
    # port through buffers only; on the net that it had, the moved gate
    # was a long branch (C4: 422.6 ps of slew at u_clamp7/u_scan_open/B,
    # on a BUFx2's net among the ring's flops)
    set slice [$block findInst u_slice[string range $clamp 7 end]]
    if {$slice eq "NULL"} {
      error "final_path_fixes.tcl: no slice for $clamp"
    }
    set enable [[$slice findITerm scan_en] getNet]
    set own [[$gate findITerm B] getNet]
    if {$enable ne "NULL" && $enable ne $own && [rns_from_port $enable scan_en] && [rns_from_port $own scan_en]} {
      lappend changed [$own getName] [$enable getName]
      [$gate findITerm B] disconnect
      [$gate findITerm B] connect $enable
      puts "final_path_fixes: [$gate getName]/B moved from [$own getName] to [$enable getName], the net of [$slice getName]/scan_en"
    }
    set box [$gate getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    $gate setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $gate setPlacementStatus PLACED
    rns_remove_buffers [concat $after $before]
    foreach pin {A Y} {
      lappend changed [[[$gate findITerm $pin] getNet] getName]
    }
    puts [format "final_path_fixes: %s moved %.1f um to its %d ANDs at (%.2f, %.2f) um; buffers removed: %d behind it (%s), %d ahead of iso_n (%s)" \
            [$gate getName] $distance [llength $loads] [rns_um $x] [rns_um $y] \
            [llength $after] [join $after {, }] [llength $before] [join $before {, }]]
  }
  return [lsort -unique $changed]
}

# A copy of a SPEF without the named nets. The cell moves and buffer
# removals above are database edits, which leave the estimator with
# invalid parasitics (the resizer then stops with EST-0104); the route ECO
# estimates every net again and reads this copy, so that the changed nets
# keep their placement estimates and every other net its extracted wires;
# a coupling capacitor from a kept net to a dropped one stays on the kept
# net, grounded, as the timer reduces it anyway.
proc rns_spef_without {in out names} {
  set skip [dict create]
  foreach name $names {
    dict set skip $name 1
  }
  set ids [dict create]
  set fin [open $in]
  set fout [open $out w]
  set section header
  set dropping 0
  set dropped 0
  while {[gets $fin line] >= 0} {
    if {$section ne "nets"} {
      if {[string match "*NAME_MAP*" $line]} {
        set section map
      } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
        if {[dict exists $skip $name]} {
          dict set ids $id 1
        }
      } elseif {[string match "*D_NET *" $line]} {
        set section nets
      }
    }
    if {$section eq "nets"} {
      if {[regexp {^\*D_NET (\S+) } $line -> id]} {
        set dropping [dict exists $ids $id]
        incr dropped $dropping
      }
      if {$dropping} {
        if {$line eq "*END"} {
          set dropping 0
        }
        continue
      }
      # A coupling capacitor to a dropped net is kept, grounded
      if {[regexp {^([0-9]+) (\S+) (\*[0-9]+):\S+ (\S+)$} $line -> index node other value]
          && [dict exists $ids $other]} {
        set line "$index $node $value"
      }
    }
    puts $fout $line
  }
  close $fin
  close $fout
  if {$dropped != [dict size $ids]} {
    error "final_path_fixes.tcl: [dict size $ids] nets named in the SPEF map, $dropped dropped"
  }
  puts "final_path_fixes: $out without $dropped of the [llength $names] changed nets"
  return $dropped
}

# ---------------------------------------------------------------- 2
# Each output port whose driver stands farther than limit um from the pin
# gets a repeater of the driver's cell halfway between them, so that no
# single run of the router's choosing carries the whole distance.
proc rns_port_repeaters {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [rns_net_driver $net]
    if {$driver eq "NULL"} {
      error "final_path_fixes.tcl: port [$bterm getName] has no driver"
    }
    lassign [rns_centre $driver] dx dy
    lassign [rns_centre $bterm] px py
    set distance [rns_um [expr {abs($dx - $px) + abs($dy - $py)}]]
    if {$distance <= $limit} {
      continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUFx* $cell]} {
      set cell BUFx4_ASAP7_75t_R
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [rns_sta_object nets [$net getName]] -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -location [list [rns_um [expr {($dx + $px) / 2}]] [rns_um [expr {($dy + $py) / 2}]]] \
      -buffer_name ${name}_repeater -net_name ${name}_repeated
    incr added
    puts [format "final_path_fixes: port %s %.1f um from its driver %s: repeater %s_repeater (%s) halfway" \
            [$bterm getName] $distance [[$driver getInst] getName] $name $cell]
  }
  return $added
}

# ---------------------------------------------------------------- 3
# A point inside a macro (with its halo) cannot hold a cell: the macro's
# box with the halo, or an empty list
proc rns_in_macro {x y} {
  set halo [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return {}
}

# A point inside a macro's halo moves out by the nearest side (half a
# micron beyond it), as a path along a slice's pin edge needs; a point
# that is still inside a macro then gives an empty list
proc rns_clear_of_macros {point} {
  lassign $point x y
  set box [rns_in_macro $x $y]
  if {![llength $box]} {
    return $point
  }
  lassign $box x0 y0 x1 y1
  set step [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
                  [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
  lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  if {[llength [rns_in_macro $x $y]]} {
    return {}
  }
  return [list $x $y]
}

# The point halfway along one of the two L-shaped paths from a to b, clear
# of the macros, or an empty list. A point that lies clear as it stands
# comes first; one inside a macro's halo moves out only when its nearest
# side is within 20 um, since a point pushed farther lies off both paths
# (C7: a repeater pushed 105 um west out of u_slice2, whose input wire
# then ran 745 um with 540 ps of slew, setup -100.1 ps at the final
# report, where the other L-shaped path's halfway point lay clear in the
# gap east of the slice).
proc rns_halfway {a b} {
  lassign $a ax ay
  lassign $b bx by
  set half [expr {(abs($bx - $ax) + abs($by - $ay)) / 2}]
  set points {}
  foreach first {x y} {
    if {$first eq "x"} {
      set leg [expr {abs($bx - $ax)}]
      if {$half <= $leg} {
        lappend points [list [expr {$ax + ($bx > $ax ? $half : -$half)}] $ay]
      } else {
        set rest [expr {$half - $leg}]
        lappend points [list $bx [expr {$ay + ($by > $ay ? $rest : -$rest)}]]
      }
    } else {
      set leg [expr {abs($by - $ay)}]
      if {$half <= $leg} {
        lappend points [list $ax [expr {$ay + ($by > $ay ? $half : -$half)}]]
      } else {
        set rest [expr {$half - $leg}]
        lappend points [list [expr {$ax + ($bx > $ax ? $rest : -$rest)}] $by]
      }
    }
  }
  foreach point $points {
    if {![llength [rns_in_macro {*}$point]]} {
      return $point
    }
  }
  set limit [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach point $points {
    set moved [rns_clear_of_macros $point]
    if {[llength $moved] && abs([lindex $moved 0] - [lindex $point 0]) + abs([lindex $moved 1] - [lindex $point 1]) <= $limit} {
      return $moved
    }
  }
  return {}
}

# On the worst path to each endpoint with less than slack_limit ps of
# setup slack (the route ECO gives 60), a wire of one load whose delay exceeds wire_limit ps behind
# a buffer that the repair has already made the strongest of its family
# (BUFx16f) gets a repeater of the same cell halfway along it. Returns the
# number of repeaters.
proc rns_split_long_wires {slack_limit wire_limit} {
  # The paths are read first and the repeaters placed after, since a path
  # read before a netlist change is not read after it
  set planned {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $slack_limit] {
    set last_pin ""
    set last_time 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$last_pin ne "" && [get_ports -quiet [get_full_name $pin]] eq ""
          && [get_ports -quiet [get_full_name $last_pin]] eq ""
          && [get_property $last_pin direction] eq "output" && [get_property $pin direction] eq "input"
          && $time - $last_time > $wire_limit} {
        set driver [sta::sta_to_db_inst [get_cells -of_objects $last_pin]]
        set net [[sta::sta_to_db_pin $last_pin] getNet]
        if {[string match BUFx16f_* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2
            && [llength [$net getBTerms]] == 0 && ![dict exists $planned [$net getName]]} {
          set wire [expr {$time - $last_time}]
          set place [rns_halfway [rns_centre [sta::sta_to_db_pin $last_pin]] [rns_centre [sta::sta_to_db_pin $pin]]]
          if {$place eq ""} {
            puts [format "final_path_fixes: %s: %.1f ps of wire, no free place halfway" [$net getName] $wire]
          } else {
            dict set planned [$net getName] [list [[$driver getMaster] getName] $place \
              [format "path to %s (slack %.1f ps): %.1f ps of wire from %s to %s" \
                 [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                 $wire [get_full_name $last_pin] [get_full_name $pin]]]
          }
        }
      }
      set last_pin $pin
      set last_time $time
    }
  }
  set index 0
  dict for {name plan} $planned {
    lassign $plan cell place text
    incr index
    insert_buffer -net [rns_sta_object nets $name] -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -location [list [rns_um [lindex $place 0]] [rns_um [lindex $place 1]]] \
      -buffer_name path_repeater_$index -net_name path_repeated_$index
    puts [format "final_path_fixes: %s: repeater path_repeater_%d (%s) at (%.2f, %.2f) um" \
            $text $index $cell [rns_um [lindex $place 0]] [rns_um [lindex $place 1]]]
  }
  return $index
}

# ---------------------------------------------------------------- 4
# A register at the start of a path short of slack_limit ps of setup, whose
# output reaches its one functional load through a chain of single-load
# buffers over more than limit um, moves beside the end of the chain: the
# buffers of the chain go, and its clock pin joins the clock net of the
# register nearest to its new place when both clock nets come from the
# same source through buffers only, and its scan enable that register's
# scan_en net. Its scan-in and scan-out wires grow instead, which
# repair_design buffers, and shift has the time. Returns the names of the
# nets that changed or went, for rns_spef_without.

# The first cell other than a buffer ahead of a clock net, or its port
proc rns_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [rns_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {![rns_is_buffer [$driver getInst]]} {
      return "pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# True when a load pin leads to scan-in pins only, through buffers (the
# hold buffers of the shift path)
proc rns_scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![rns_is_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![rns_scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc rns_registers_beside_loads {slack_limit limit} {
  set block [ord::get_db_block]
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $slack_limit] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE"
        && ![dict exists $starts [$inst getName]]} {
      dict set starts [$inst getName] [get_property $path slack]
    }
  }

  # Registers of the same clock, for the new clock net
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend registers $inst
    }
  }

  set changed {}
  dict for {name slack} $starts {
    set flop [$block findInst $name]
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$flop findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set functional {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![rns_scan_only $iterm]} {
        lappend functional $iterm
      }
    }
    if {[llength $functional] != 1 || [llength [$net getBTerms]]} {
      continue
    }

    # Buffers of one load each up to the chain's end, which stays
    set chain {}
    set iterm [lindex $functional 0]
    while {[rns_is_buffer [$iterm getInst]]} {
      set buffer [$iterm getInst]
      set next [[$buffer findITerm Y] getNet]
      if {$next eq "NULL" || [llength [$next getBTerms]] || [llength [$next getITerms]] != 2} {
        break
      }
      lappend chain [$buffer getName]
      foreach other [$next getITerms] {
        if {[$other getInst] ne $buffer} {
          set iterm $other
        }
      }
    }
    set anchor [$iterm getInst]
    if {[[$anchor getMaster] getType] ne "CORE" || [llength $chain] == 0} {
      continue
    }
    lassign [rns_centre $flop] fx fy
    lassign [rns_centre $anchor] ax ay
    set distance [rns_um [expr {abs($fx - $ax) + abs($fy - $ay)}]]
    if {$distance <= $limit} {
      continue
    }

    # Clock net of the nearest register of the same source
    set clock [[$flop findITerm CLK] getNet]
    set source [rns_clock_source $clock]
    set nearest NULL
    set best 0
    foreach register $registers {
      if {$register eq $flop} {
        continue
      }
      lassign [rns_centre $register] rx ry
      set gap [expr {abs($rx - $ax) + abs($ry - $ay)}]
      if {$nearest eq "NULL" || $gap < $best} {
        set candidate [[$register findITerm CLK] getNet]
        if {$source ne "" && [rns_clock_source $candidate] eq $source} {
          set nearest $register
          set best $gap
        }
      }
    }
    if {$nearest eq "NULL"} {
      puts "final_path_fixes: $name: no register of the same clock source near [$anchor getName], kept"
      continue
    }
    set new_clock [[$nearest findITerm CLK] getNet]

    # The scan enable follows, as for the scan-open gates: on the net that
    # it had, the moved register was a long branch (C7: 572 ps of slew at
    # the moved credit_back_q[2] and [3] SE pins)
    set enable NULL
    set new_enable NULL
    if {[$flop findITerm SE] ne "NULL" && [$nearest findITerm SE] ne "NULL"} {
      set enable [[$flop findITerm SE] getNet]
      set new_enable [[$nearest findITerm SE] getNet]
      if {$enable eq "NULL" || $new_enable eq "NULL" || $enable eq $new_enable
          || ![rns_from_port $enable scan_en] || ![rns_from_port $new_enable scan_en]} {
        set new_enable NULL
      }
    }

    foreach pin {D SI SE} {
      set pin_term [$flop findITerm $pin]
      if {$pin_term ne "NULL" && [$pin_term getNet] ne "NULL"} {
        lappend changed [[$pin_term getNet] getName]
      }
    }
    lappend changed [$net getName] [$clock getName] [$new_clock getName]
    foreach buffer $chain {
      set inst [$block findInst $buffer]
      lappend changed [[[$inst findITerm Y] getNet] getName]
    }
    if {$new_clock ne $clock} {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $new_clock
    }
    set enable_text "kept"
    if {$new_enable ne "NULL"} {
      lappend changed [$new_enable getName]
      [$flop findITerm SE] disconnect
      [$flop findITerm SE] connect $new_enable
      set enable_text "from [$enable getName] to [$new_enable getName]"
    }
    set box [$flop getBBox]
    $flop setLocation [expr {$ax - ([$box xMax] - [$box xMin]) / 2}] [expr {$ay - ([$box yMax] - [$box yMin]) / 2}]
    $flop setPlacementStatus PLACED
    rns_remove_buffers $chain
    puts [format "final_path_fixes: %s (slack %.1f ps) moved %.1f um beside %s at (%.2f, %.2f) um; buffers removed: %d (%s); clock pin from %s to %s (%s, from %s); scan enable %s" \
            $name $slack $distance [$anchor getName] [rns_um $ax] [rns_um $ay] \
            [llength $chain] [join $chain {, }] [$clock getName] [$new_clock getName] [$nearest getName] $source $enable_text]
  }
  return [lsort -unique $changed]
}
