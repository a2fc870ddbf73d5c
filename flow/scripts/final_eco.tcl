# ============================================================================
# final_eco.tcl : threshold-voltage swaps on the routed layout
# ============================================================================

# The last few setup and hold misses after routing are mended by swapping
# cells between LVT, RVT and SLVT. The flavours share their footprint and
# pins, so no wire moves and the extraction stays valid. Timing is read in
# the functional mode with the routed parasitics at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# read_spef -corner stops with a segmentation fault here; one read serves
# both corners, as in the flow's final report
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(RNS_SDC)
set_propagated_clock [all_clocks]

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
set swaps {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  set delays [path_delays $path]
  set best ""
  foreach inst [path_cells $path] {
    if {[dict exists $swaps $inst] || [flavour $inst 1] eq "" || ![dict exists $delays $inst]
        || [string match hold* [$inst getName]]} {
      continue
    }
    if {$best eq "" || [dict get $delays $inst] > [dict get $delays $best]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    puts [format "final_eco: no cell to speed up for setup slack %.1f ps at %s" \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    continue
  }
  dict set swaps $best [flavour $best 1]
  puts [format "final_eco: setup %.1f ps at %s: %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [$best getName] [[dict get $swaps $best] getName]]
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

dict for {inst master} $swaps {
  $inst swapMaster $master
}
puts "final_eco: [dict size $swaps] cells swapped"

if {[dict size $swaps]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
