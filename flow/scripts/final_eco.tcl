# ============================================================================
# final_eco.tcl : threshold-voltage swaps on the routed layout
# ============================================================================

# The last few setup and hold misses after routing are mended by swapping
# cells between LVT, RVT and SLVT. The flavours share their footprint and
# pins, so no wire moves and the extraction stays valid. Timing is read in
# the functional mode with the routed parasitics at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# ---------------------------------------------------------------- route fix
# The first pass routes again the nets that the route ECO's detailed route
# left in violation (final_route_fix.tcl), before any swap; the wires of
# the other nets stay, and so does the SPEF read below for them.
# The route fix and the margin on the slices' checks below belong to the
# top, which sets RNS_ROUTE_FIX and RNS_SLICE_SETUP_MARGIN in its
# backend.mk; the slice runs one pass of swaps without either.
set pass [expr {[info exists ::env(RNS_ECO_PASS)] ? $::env(RNS_ECO_PASS) : 1}]
set rerouted 0
if {$pass == 1 && [info exists ::env(RNS_ROUTE_FIX)] && $::env(RNS_ROUTE_FIX)} {
  source $::env(RNS_FLOW)/scripts/final_route_fix.tcl
  set rerouted [rns_reroute_violations $::env(REPORTS_DIR)/6_0_route_eco_drc.rpt \
                  $::env(REPORTS_DIR)/6_0_route_fix_drc.rpt]
}

# read_spef -corner stops with a segmentation fault here; one read serves
# both corners, as in the flow's final report
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(RNS_SDC)
set_propagated_clock [all_clocks]

# At the top, paths into the slices are planned against
# RNS_SLICE_SETUP_MARGIN (backend.mk; 70 ps since run T19) more than the SDC's
# 30 ps of setup uncertainty, as in the route ECO (final_route_eco.tcl),
# whose margin the new route took back: run T18's view-based setup was
# +17.5 ps into u_slice2 (the route ECO had estimated over +80 ps on every
# path into a slice), and flat timing missed setup by 40.6 ps into
# u_slice3's load entries. Trial on T18's final layout with its SPEF:
# four rounds of this stage's setup swaps against 60 ps more (49 cells)
# took flat setup to -3.1 ps at one endpoint, so the slices' views lack
# up to 63 ps there. A clock pin's uncertainty replaces the clock's, and
# sets only the checks that the slices capture; hold is left as it is.
if {[info exists ::env(RNS_SLICE_SETUP_MARGIN)] && $::env(RNS_SLICE_SETUP_MARGIN) ne ""} {
  set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == rns_slice" *] \
                          -filter "name == core_clk"]
  if {[llength $slice_clock_pins] != 8} {
    error "final_eco.tcl: [llength $slice_clock_pins] slice clock pins, 8 expected"
  }
  set_clock_uncertainty -setup [expr {30 + $::env(RNS_SLICE_SETUP_MARGIN)}] $slice_clock_pins
  puts "final_eco: checks that the slices capture planned with $::env(RNS_SLICE_SETUP_MARGIN) ps more setup uncertainty"
}

# ---------------------------------------------------------------- flavours
set setup_margin 8.0
set hold_margin  4.0

proc flavour {inst step} {
  set order {R L SL}
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [[ord::get_db] findMaster $base[lindex $order $index]]
}

# Instances along a path, clock gates and registers left out
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Delay of each instance along a path, from its input to its output point
proc path_delays {path} {
  set delays {}
  set last ""
  set last_time 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_ports -quiet [get_full_name $pin]] eq ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq $last} {
        dict set delays $inst [expr {$time - $last_time}]
      }
      set last $inst
    }
    set last_time $time
  }
  return $delays
}

# ---------------------------------------------------------------- swaps
# The plan comes from one timing query before any swap: after a swap, this
# OpenSTA build stops with a segmentation fault on the next hold query, so
# the result is read in a session of its own (the final report).
#
# On each path short of setup, the RNS_ECO_SWAPS cells of the largest delay
# that have a faster flavour are swapped (1 unless the level sets more;
# the top sets 3 in its final.mk).
set per_path 1
if {[info exists ::env(RNS_ECO_SWAPS)] && $::env(RNS_ECO_SWAPS) ne ""} {
  set per_path $::env(RNS_ECO_SWAPS)
  if {![string is integer -strict $per_path] || $per_path < 1} {
    error "final_eco.tcl: RNS_ECO_SWAPS is $per_path, expected a positive integer"
  }
}
set swaps {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  set delays [path_delays $path]
  set candidates {}
  foreach inst [path_cells $path] {
    if {[dict exists $swaps $inst] || [flavour $inst 1] eq "" || ![dict exists $delays $inst]
        || [string match hold* [$inst getName]]} {
      continue
    }
    lappend candidates [list $inst [dict get $delays $inst]]
  }
  if {![llength $candidates]} {
    puts [format "final_eco: no cell to speed up for setup slack %.1f ps at %s" \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    continue
  }
  # The sort is stable, so among equal delays the first on the path goes first
  foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$per_path - 1}]] {
    set best [lindex $candidate 0]
    dict set swaps $best [flavour $best 1]
    puts [format "final_eco: setup %.1f ps at %s: %s to %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [$best getName] [[dict get $swaps $best] getName]]
  }
}

foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
  set chosen ""
  foreach inst [lreverse [path_cells $path]] {
    if {![dict exists $swaps $inst] && [flavour $inst -1] ne ""} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    set start [sta::sta_to_db_inst [get_cells -of_objects [get_property [lindex [get_property $path points] 0] pin]]]
    if {![dict exists $swaps $start] && [flavour $start -1] ne ""} {
      set chosen $start
    }
  }
  if {$chosen eq ""} {
    puts [format "final_eco: no cell to slow down for hold slack %.1f ps at %s" \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    continue
  }
  dict set swaps $chosen [flavour $chosen -1]
  puts [format "final_eco: hold %.1f ps at %s: %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [$chosen getName] [[dict get $swaps $chosen] getName]]
}

# At the top the flow runs this stage in up to four passes, each in a
# session of its own (RNS_ECO_PASS 1 to 4), until a pass swaps nothing;
# each pass plans from the timing after the swaps before it. In run T14 one pass left setup -6.2 ps at one endpoint
# (u_slice3/load_data[29]; its worst cell had been swapped and the path
# had more) and two pins 1.0 and 2.3 ps over the 320 ps slew limit at SS.
# From the second pass on, the driver of each pin within 5% of the slew
# limit is also made one flavour faster; this comes after the first
# pass's setup and hold swaps, which change the slews that it reads.
if {$pass >= 2} {
  set_max_transition [expr {0.95 * 320}] [current_design]
  sta::with_output_to_variable slews {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach line [split $slews "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # A top-level output port is named bare; its net's driver is taken from
    # the database
    set named {}
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin ne ""} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend named [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend named [$iterm getInst]
        }
      }
    } else {
      error "final_eco.tcl: slew report names $name, which is no pin or port"
    }
    foreach inst $named {
      if {[lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
        if {[dict exists $swaps $inst] || [flavour $inst 1] eq ""} {
          puts "final_eco: no faster flavour for [$inst getName], the driver of $name"
          continue
        }
        dict set swaps $inst [flavour $inst 1]
        puts "final_eco: slew at $name: [$inst getName] to [[dict get $swaps $inst] getName]"
      }
    }
  }
}

dict for {inst master} $swaps {
  $inst swapMaster $master
}
puts "final_eco: pass $pass, [dict size $swaps] cells swapped"

if {[dict size $swaps] || $rerouted} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
