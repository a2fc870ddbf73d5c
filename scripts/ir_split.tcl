# ============================================================================
# ir_split.tcl : static IR drop per rail, slice and top shares
# ============================================================================

# Usage: RNS_SLICE_ODB, RNS_TOP_ODB, RNS_SLICE_VIEW (typical Liberty of the
# slice), RNS_OUT and either RNS_SAIF (the activity that the analysis takes)
# or RNS_ACTIVITY (one toggle rate for every pin) set, then openroad -exit
# scripts/ir_split.tcl. RNS_SLICE_SPEF and RNS_TOP_SPEF are read when given,
# RNS_BUMPS (lines: net x y, in um) replaces the specification's plan, and
# RNS_RUN_SAIF (a second activity file, named by RNS_RUN_LABEL) adds its
# power figures for comparison.

set script  [file normalize [info script]]
set root    [file dirname [file dirname $script]]
set library /opt/orfs/flow/platforms/asap7/lib/NLDM
set setrc   /opt/orfs/flow/platforms/asap7/setRC.tcl
if {[info exists ::env(FLOW_HOME)]} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set setrc   $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc fail {message} {
  puts "IR SPLIT FAIL: $message"
  exit 1
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# ============================================================================
# Inputs
# ============================================================================

set slice_odb   [setting RNS_SLICE_ODB]
set top_odb     [setting RNS_TOP_ODB]
set slice_view  [setting RNS_SLICE_VIEW]
set out         [setting RNS_OUT]
set slice_sdc   [setting RNS_SLICE_SDC $root/constraints/rns_slice.sdc]
set top_sdc     [setting RNS_TOP_SDC $root/constraints/rns_top.sdc]
set bank_lib    [setting RNS_BANK_LIB $library/fakeram_256x128.lib]
set threads     [setting RNS_THREADS 3]

# Activity of the workload window, or one toggle rate given instead
set saif        [optional RNS_SAIF]
set run_saif    [optional RNS_RUN_SAIF]
set run_label   [setting RNS_RUN_LABEL "second file"]
set activity    [optional RNS_ACTIVITY]
set scope       [setting RNS_SCOPE rns_tb/dut]
set copies      [setting RNS_SLICE_COPIES 8]
set min_pct     [setting RNS_MIN_ANNOTATED_PCT 90]

# Supply, limit and workload scale from the specification
set supply      [setting RNS_SUPPLY 0.7]
set scale       [setting RNS_SCALE 1.25]
set limit_pct   [setting RNS_LIMIT_PCT 3.0]
set slice_pct   [setting RNS_SLICE_SHARE_PCT 0.75]
set top_pct     [setting RNS_TOP_SHARE_PCT 2.25]
set bank_mw     [setting RNS_BANK_MW 3.0]

# Bump plan. The specification names no pad size, so it is a setting: the
# sources are the nodes of the net's top straps under each pad.
set pitch       [setting RNS_BUMP_PITCH 50]
set origin      [setting RNS_BUMP_ORIGIN "35 32"]
set pad         [setting RNS_BUMP_SIZE 16]

set inputs [list $slice_odb $top_odb $slice_view $slice_sdc $top_sdc $bank_lib $setrc]
foreach name {RNS_SLICE_SPEF RNS_TOP_SPEF RNS_BUMPS RNS_SAIF RNS_RUN_SAIF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing input: [join $missing {, }]"
}
if {($saif eq "") == ($activity eq "")} {
  fail "set either RNS_SAIF or RNS_ACTIVITY"
}
if {$activity ne "" && (![string is double -strict $activity] || $activity < 0)} {
  fail "RNS_ACTIVITY is $activity, expected a toggle rate"
}
file mkdir $out

# ============================================================================
# Shared steps
# ============================================================================

proc read_typical {extra} {
  global library bank_lib
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                   OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib} {
      read_liberty $library/asap7sc7p5t_[format $group $flavour]
    }
  }
  read_liberty $bank_lib
  foreach file $extra {
    read_liberty $file
  }
}

# Power at the functional mode, nets from the SPEF or the placement
proc prepare_power {sdc spef_variable} {
  global setrc
  set ::env(SIGNOFF_MODE) func
  source $sdc
  source $setrc
  if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    read_spef $::env($spef_variable)
  } else {
    estimate_parasitics -placement
  }
}

# Leaf pins that carry a signal, over which the annotated share is counted
proc signal_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [sta::network_leaf_instances]] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Activity of one scope of a SAIF, or else the global rate. Returns the
# pins counted by where the timer takes their activity from (saif, clock,
# propagated, unknown).
proc load_activity {file scope pins} {
  global activity
  if {$file eq ""} {
    set_power_activity -global -activity $activity -duty 0.5
    return [list global [llength $pins]]
  }

  # A scope that the file lacks must not keep the last copy's figures
  foreach pin $pins {
    sta::unset_power_pin_activity $pin
  }
  read_saif -scope $scope $file

  set origins {}
  foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  return $origins
}

# Percentage of the pins whose activity comes from the file. Pins on an
# ungated clock take the clock's own figure, which is the file's as well, so
# they count too.
proc annotated {origins} {
  set total [tcl::mathop::+ 0 {*}[dict values $origins]]
  set read 0
  foreach origin {saif clock} {
    if {[dict exists $origins $origin]} {
      incr read [dict get $origins $origin]
    }
  }
  return [expr {100.0 * $read / max(1, $total)}]
}

# Instance power from the timer, in watts
proc instance_power {name} {
  return [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
}

# Worst drop on one net, from the per-pin voltage file: {volts place pins},
# for the pins of the instances that match and those that don't.
proc worst_drop {net file voltage pattern} {
  set handle [open $file]
  gets $handle
  set inside  {0.0 - 0}
  set outside {0.0 - 0}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$voltage > 0 ? $voltage - $volts : $volts}]
    set group [expr {[regexp $pattern $instance] ? "inside" : "outside"}]
    lassign [set $group] worst place count
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place "$instance/$terminal ($x, $y) $layer"
    }
    set $group [list $worst $place $count]
  }
  close $handle
  return [list $inside $outside]
}

proc analyze {net voltage file args} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {[catch {analyze_power_grid -net $net -voltage_file $file {*}$args} message]} {
    if {[string match "*PSM-0069*" $message]} {
      fail "$net: the grid is open, shapes or pins reach no source (PSM-0069)"
    }
    fail "$net: analyze_power_grid stopped: $message"
  }
  if {![file readable $file]} {
    fail "$net: no voltages written"
  }
}

proc load_result {file} {
  set handle [open $file]
  set found {}
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $found
}

set start [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# ============================================================================
# Slice alone
# ============================================================================

# Power of one copy. Each bank is taken at its stated power in all. The
# analysis adds the power set here to the timer's own figure, so only the
# difference is set.
proc slice_power {} {
  global bank_mw
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set extra [expr {max(0.0, $bank_mw * 1e-3 - [instance_power [$inst getName]])}]
    set_pdnsim_inst_power -inst [$inst getName] -power $extra
    set added [expr {$added + $extra}]
  }
  return [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] + $added}]
}

# Fed at its own M6 supply pins, which the analysis takes as sources when no
# source file is given
proc run_slice {} {
  global slice_odb slice_sdc out supply saif run_saif run_label scope copies min_pct
  read_typical {}
  read_db $slice_odb
  prepare_power $slice_sdc RNS_SLICE_SPEF
  set pins [signal_pins]
  set result [open $out/slice.result w]

  # Each copy with its own activity, or one figure for all at a global rate
  set names all
  if {$saif ne ""} {
    set names {}
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend names u_slice$copy
    }
  }
  set hottest ""
  foreach name $names {
    set origins [load_activity $saif $scope/$name $pins]
    set share [annotated $origins]
    if {$saif ne "" && $share < $min_pct} {
      fail [format "slice %s: %.1f%% of %d pins annotated from %s, fewer than %s%% (%s)" \
        $name $share [llength $pins] $saif $min_pct $origins]
    }
    set power [slice_power]
    dict set powers $name $power
    puts $result [list $name $power $share $origins]
    puts [format "slice %s: %.2f mW, %.1f%% of %d pins annotated (%s), %d s" $name [expr {$power * 1e3}] \
      $share [llength $pins] $origins [elapsed]]
    if {$hottest eq "" || $power > [dict get $powers $hottest]} {
      set hottest $name
    }
  }

  # Each copy on the second activity file, for comparison
  if {$run_saif ne ""} {
    foreach name $names {
      set share [annotated [load_activity $run_saif $scope/$name $pins]]
      set power [slice_power]
      puts $result [list run_$name $power $share]
      puts [format "slice %s, %s: %.2f mW, %.1f%% annotated, %d s" $name $run_label [expr {$power * 1e3}] $share [elapsed]]
    }
  }

  # The grid takes the hottest copy's activity
  if {$saif ne ""} {
    load_activity $saif $scope/$hottest $pins
  }
  set power [slice_power]
  puts $result "power $power"
  puts $result "hottest $hottest"
  puts [format "slice: grid analysed with %s at %.2f mW, %d s" $hottest [expr {$power * 1e3}] [elapsed]]

  set_debug_level PSM resistance 1
  foreach {net voltage} [list VDD $supply VSS 0.0] {
    if {[[ord::get_db_block] findNet $net] eq "NULL"} {
      fail "slice: no net $net"
    }
    analyze $net $voltage $out/slice_$net.csv
    lassign [worst_drop $net $out/slice_$net.csv $voltage {^$}] banks_drop drop
    lassign $drop worst place count
    if {$count == 0} {
      fail "slice: no instance pin on $net"
    }
    puts $result [list $net $worst $place]
    puts [format "slice %s: worst %.2f mV at %s, %d s" $net [expr {$worst * 1e3}] $place [elapsed]]
  }
  close $result
}

# ============================================================================
# Top with the slices as macros
# ============================================================================

# The bump plan of the specification: each slice carries three by three
# bumps, VDDS at its corners and centre and VSS between, and the band along
# the north edge alternates VDD and VSS from the west.
proc plan_bumps {block slices} {
  global pitch origin
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $origin x0 y0
  set bumps {}
  set band_column 0
  for {set x $x0} {$x * $micron < [$die xMax]} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y * $micron < [$die yMax]} {set y [expr {$y + $pitch}]} {
      set over ""
      foreach slice $slices {
        set box [$slice getBBox]
        if {$x * $micron > [$box xMin] && $x * $micron < [$box xMax] &&
            $y * $micron > [$box yMin] && $y * $micron < [$box yMax]} {
          set over $slice
        }
      }
      if {$over eq ""} {
        set column [expr {round(($x - $x0) / $pitch)}]
        lappend bumps [list [expr {$column % 2 ? "VSS" : "VDD"}] $x $y]
        continue
      }
      set box [$over getBBox]
      set column [expr {int(($x * $micron - [$box xMin]) / ($pitch * $micron))}]
      set row    [expr {int(($y * $micron - [$box yMin]) / ($pitch * $micron))}]
      lappend bumps [list [expr {($column + $row) % 2 ? "VSS" : "VDDS"}] $x $y]
    }
  }
  return $bumps
}

# Highest routing layer that carries the net's grid
proc top_layer {net} {
  set best ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {$best eq "" || [$layer getRoutingLevel] > [$best getRoutingLevel]} {
        set best $layer
      }
    }
  }
  return $best
}

proc layer_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc touches {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin < $x1 && $xmax > $x0 && $ymin < $y1 && $ymax > $y0} {
      return 1
    }
  }
  return 0
}

proc run_top {} {
  global top_odb top_sdc slice_view out supply pad saif run_saif run_label scope min_pct setrc
  read_typical [list $slice_view]
  read_db $top_odb
  prepare_power $top_sdc RNS_TOP_SPEF
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tech [$block getTech]
  set pins [signal_pins]
  set result [open $out/top.result w]

  # The platform gives M8 and M9 no resistance, and the analysis stops with
  # PSM-0021 without one. They take M7's sheet resistance, the platform's
  # value per um times the minimum width, which is how sign-off's IR check
  # derives every layer.
  set handle [open $setrc]
  set rules [read $handle]
  close $handle
  if {![regexp {set_layer_rc -layer M7 -resistance (\S+)} $rules -> per_um]} {
    fail "top: no M7 resistance in $setrc"
  }
  set sheet [expr {$per_um * [[$tech findLayer M7] getWidth] / double($micron)}]
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {$sheet * $micron / [[$tech findLayer $layer] getWidth]}]
  }

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rns_slice"} {
      lappend slices $inst
    }
  }
  if {![llength $slices]} {
    fail "top: no rns_slice instance"
  }

  # The top's own cells on the second activity file, for comparison
  if {$run_saif ne ""} {
    set share [annotated [load_activity $run_saif $scope $pins]]
    set own [expr {[lindex [sta::design_power [sta::cmd_scene]] 3]
                   - [tcl::mathop::+ 0.0 {*}[lmap inst $slices {instance_power [$inst getName]}]]}]
    puts $result [list run_power $own $share]
    puts [format "top, %s: %.2f mW of its own, %.1f%% annotated, %d s" $run_label [expr {$own * 1e3}] $share [elapsed]]
  }

  # The top's own cells on the analysis's activity
  set origins [load_activity $saif $scope $pins]
  set share [annotated $origins]
  if {$saif ne "" && $share < $min_pct} {
    fail [format "top: %.1f%% of %d pins annotated from %s, fewer than %s%% (%s)" \
      $share [llength $pins] $saif $min_pct $origins]
  }
  puts $result [list share $share $origins]

  # Slice power, each copy's figure from the slice session
  set slice_result [load_result $out/slice.result]
  set slice_total 0.0
  set slice_own 0.0
  foreach inst $slices {
    set name [$inst getName]
    if {[dict exists $slice_result $name]} {
      set power [lindex [dict get $slice_result $name] 0]
    } elseif {[dict exists $slice_result all]} {
      set power [lindex [dict get $slice_result all] 0]
    } else {
      fail "top: the slice session gives no power for $name"
    }
    set view [instance_power $name]
    set_pdnsim_inst_power -inst $name -power [expr {max(0.0, $power - $view)}]
    set slice_total [expr {$slice_total + $power}]
    set slice_own [expr {$slice_own + $view}]
  }
  set top_power [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] - $slice_own}]
  puts [format "top: %.2f mW of its own, %.1f%% of %d pins annotated (%s), %d slices at %.2f mW in all, %d s" \
    [expr {$top_power * 1e3}] $share [llength $pins] $origins [llength $slices] [expr {$slice_total * 1e3}] [elapsed]]

  # Bumps
  if {[info exists ::env(RNS_BUMPS)] && $::env(RNS_BUMPS) ne ""} {
    set bumps {}
    set handle [open $::env(RNS_BUMPS)]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
        continue
      }
      lappend bumps $line
    }
    close $handle
  } else {
    set bumps [plan_bumps $block $slices]
  }
  set plan [open $out/bumps.txt w]
  puts $plan "# Generated by scripts/ir_split.tcl: net x y (um)"
  foreach bump $bumps {
    puts $plan $bump
  }
  close $plan

  # Every bump must stand over its own domain and land on its net's top
  # straps. A bump that lands on nothing would be moved silently to the
  # nearest grid node.
  set faults {}
  foreach net_name {VDD VDDS VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "top: no net $net_name"
    }
    set layer [top_layer $net]
    if {$layer eq ""} {
      fail "top: $net_name has no grid"
    }
    set boxes [layer_boxes $net $layer]
    set voltage [expr {$net_name eq "VSS" ? 0.0 : $supply}]
    set sources [open $out/top_$net_name.vsrc w]
    set count 0
    foreach bump $bumps {
      lassign $bump name x y
      if {$name ne $net_name} {
        continue
      }
      set over ""
      foreach slice $slices {
        set box [$slice getBBox]
        if {$x * $micron > [$box xMin] && $x * $micron < [$box xMax] &&
            $y * $micron > [$box yMin] && $y * $micron < [$box yMax]} {
          set over [$slice getName]
        }
      }
      if {$net_name eq "VDDS" && $over eq ""} {
        lappend faults "VDDS bump at ($x, $y) is not over a slice"
        continue
      }
      if {$net_name eq "VDD" && $over ne ""} {
        lappend faults "VDD bump at ($x, $y) is over $over, which VDDS feeds"
        continue
      }
      set half [expr {$pad * $micron / 2.0}]
      if {![touches $boxes [expr {$x * $micron - $half}] [expr {$y * $micron - $half}] \
                                [expr {$x * $micron + $half}] [expr {$y * $micron + $half}]]} {
        lappend faults "$net_name bump at ($x, $y) lands on no [$layer getName] strap of $net_name"
        continue
      }
      puts $sources "$x, $y, $pad, $voltage"
      incr count
    }
    close $sources
    if {$count == 0} {
      lappend faults "no bump feeds $net_name"
    }
    dict set counts $net_name $count
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "top: $fault"
    }
    fail "top: [llength $faults] bump faults, first: [lindex $faults 0]"
  }
  puts "top: bumps [join [lmap {name count} $counts {list $name $count}] {, }]"

  puts $result "power $top_power"
  puts $result "slices $slice_total"
  puts $result [list bumps $counts]
  set_debug_level PSM resistance 1
  foreach net_name {VDD VDDS VSS} {
    set voltage [expr {$net_name eq "VSS" ? 0.0 : $supply}]
    analyze $net_name $voltage $out/top_$net_name.csv -vsrc $out/top_$net_name.vsrc
    lassign [worst_drop $net_name $out/top_$net_name.csv $voltage {^u_slice[0-9]+$}] at_slices at_cells
    puts $result [list $net_name $at_slices $at_cells]
    puts [format "top %s: %.2f mV at slice pins, %.2f mV at top cells, %d s" $net_name \
      [expr {[lindex $at_slices 0] * 1e3}] [expr {[lindex $at_cells 0] * 1e3}] [elapsed]]
  }
  close $result
}

if {[info exists ::env(RNS_IR_LEVEL)]} {
  run_$::env(RNS_IR_LEVEL)
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

# The slice goes first, because the top takes its power
set tool [setting RNS_OPENROAD openroad]
foreach level {slice top} {
  file delete -force $out/$level.result
  set ::env(RNS_IR_LEVEL) $level
  set log $out/$level.log
  puts "running the $level, log $log"
  set begun [clock seconds]
  set status [catch {exec sh -c "exec $tool -no_init -threads $threads -exit $script > $log 2>&1"}]
  dict set seconds $level [expr {[clock seconds] - $begun}]
  unset ::env(RNS_IR_LEVEL)
  if {$status || ![file readable $out/$level.result]} {
    if {![catch {exec grep -E "FAIL|ERROR|Error" $log} lines]} {
      puts $lines
    }
    fail "the $level session failed, see $log"
  }
}

# ============================================================================
# Summary
# ============================================================================

set slice [load_result $out/slice.result]
set top   [load_result $out/top.result]

# Static drop is linear in the currents, so the drop at 1.25 times the
# workload is the drop at the workload scaled by 1.25.
proc pct {volts} {
  return [expr {100.0 * $volts * $::scale / $::supply}]
}

set source [expr {$saif ne "" ? "from $saif" : "at a global toggle rate of $activity"}]
puts ""
puts [format "IR SPLIT SUMMARY (%% of %.2f V at %.2f times the workload, activity %s)" $supply $scale $source]
puts [format "%-5s %8s %12s %12s %8s %8s  %s" rail slice top_pins top_cells total limit status]
set violated 0
foreach {rail slice_net} {VDD "" VDDS VDD VSS VSS} {
  set slice_drop 0.0
  if {$slice_net ne ""} {
    set slice_drop [lindex [dict get $slice $slice_net] 0]
  }
  lassign [dict get $top $rail] at_slices at_cells
  set pins_drop  [lindex $at_slices 0]
  set cells_drop [lindex $at_cells 0]
  set total [expr {max([lindex $at_slices 2] ? $pins_drop + $slice_drop : 0.0, $cells_drop)}]
  set status [expr {[pct $total] <= $limit_pct ? "MET" : "VIOLATED"}]
  if {$status ne "MET"} {
    incr violated
  }
  puts [format "%-5s %7.3f%% %11.3f%% %11.3f%% %7.3f%% %7.2f%%  %s" $rail [pct $slice_drop] \
    [pct $pins_drop] [pct $cells_drop] [pct $total] $limit_pct $status]
}

# ---------------------------------------------------------------- shares
set slice_share [pct [expr {max([lindex [dict get $slice VDD] 0], [lindex [dict get $slice VSS] 0])}]]
set top_share [pct [tcl::mathfunc::max {*}[lmap rail {VDD VDDS VSS} {
  tcl::mathfunc::max [lindex [dict get $top $rail] 0 0] [lindex [dict get $top $rail] 1 0]}]]]
puts ""
puts [format "Shares at %.2f times: slice %.3f%% of its %.2f%% (%s), top %.3f%% of its %.2f%% (%s)" $scale \
  $slice_share $slice_pct [expr {$slice_share <= $slice_pct ? "met" : "over"}] \
  $top_share $top_pct [expr {$top_share <= $top_pct ? "met" : "over"}]]

# ---------------------------------------------------------------- power
set hottest [lindex [dict get $slice hottest] 0]
set names [lsort -dictionary [lmap key [dict keys $slice] {
  expr {[regexp {^(u_slice[0-9]+|all)$} $key] ? $key : [continue]}}]]
puts ""
puts "Power at the workload, and the current that each copy draws at its supply pins"
puts [format "%-9s %9s %11s %10s %14s" copy power_mW current_mA annotated [string map {{ } _} $run_label]_mW]
foreach name $names {
  lassign [dict get $slice $name] power share
  set run "-"
  if {[dict exists $slice run_$name]} {
    set run [format "%.2f" [expr {[lindex [dict get $slice run_$name] 0] * 1e3}]]
  }
  puts [format "%-9s %9.2f %11.2f %9.1f%% %14s%s" $name [expr {$power * 1e3}] \
    [expr {$power / $supply * 1e3}] $share $run [expr {$name eq $hottest ? "  hottest, slice grid" : ""}]]
}
set top_own [lindex [dict get $top power] 0]
set slices_power [lindex [dict get $top slices] 0]
set run "-"
if {[dict exists $top run_power]} {
  set run_total [lindex [dict get $top run_power] 0]
  foreach name $names {
    set run_total [expr {$run_total + [lindex [dict get $slice run_$name] 0]}]
  }
  set run [format "%.2f" [expr {$run_total * 1e3}]]
}
puts [format "%-9s %9.2f %11.2f %9.1f%%" top_cells [expr {$top_own * 1e3}] [expr {$top_own / $supply * 1e3}] \
  [lindex [dict get $top share] 0]]
puts [format "%-9s %9.2f %11.2f %10s %14s" top_total [expr {($top_own + $slices_power) * 1e3}] \
  [expr {($top_own + $slices_power) / $supply * 1e3}] "" $run]
puts "Pins by the source of the timer's activity: $hottest [lindex [dict get $slice $hottest] 2],\
  top [lindex [dict get $top share] 1]"

# ---------------------------------------------------------------- sources and layers
puts ""
set bumps [lindex [dict get $top bumps] 0]
puts [format "Sources: bumps %s, each a %s um pad whose grid nodes on the net's top straps are held at the supply" \
  [join [lmap {net count} $bumps {list $net $count}] {, }] $pad]
set handle [open $out/top.log]
set layers {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+): (\S+) Ohm per (square|cut)} $line -> layer ohms] && $ohms > 0} {
    dict set layers $layer [format "%.3f" $ohms]
  }
}
close $handle
puts "Layer resistance as the analysis took it (ohm per square, ohm per cut):"
puts "  [join [lmap {layer ohms} $layers {list $layer $ohms}] {, }]"

# ---------------------------------------------------------------- worst nodes
puts ""
foreach {level net} {slice VDD slice VSS} {
  puts "Worst $level $net: [lindex [dict get $slice $net] 1]"
}
foreach rail {VDD VDDS VSS} {
  lassign [dict get $top $rail] at_slices at_cells
  puts "Worst top $rail: slice pins [lindex $at_slices 1], top cells [lindex $at_cells 1]"
}
puts [format "Run time: slice %d s, top %d s" [dict get $seconds slice] [dict get $seconds top]]

# ---------------------------------------------------------------- differences to sign-off
puts ""
puts "Differences to sign-off's power and IR checks:"
foreach line {
  "- Activity. Both count the whole bench run of the workload, bring-up and tree loading included: the"
  "  window over which sign-off's power check counts. This split runs both final netlists with the kit's"
  "  cell models; sign-off runs the slices as RTL under the top's netlist, and the top as RTL over the"
  "  slice netlists. The second column gives the power in the bench's workload window alone (the hot-node"
  "  phase), where the load path is idle and the reply path busier."
  "- Slice copies. Sign-off puts one slice figure on every copy. Here each copy carries its own figure,"
  "  and the slice grid is analysed with the hottest copy's activity."
  "- Sources. Both follow the bump plan of the specification, section 9.2. Sign-off feeds each bump at"
  "  up to five 1.6 um points on its own M9 strap (the configuration's power table), this split holds the"
  "  grid nodes under a 16 um pad."
  "- Layer resistance. Both take the platform's value per um times the minimum width, and M7's sheet"
  "  resistance for M8 and M9, which the platform leaves out."
  "- Limits. Sign-off judges each level alone at the workload. This split scales by 1.25 and adds the"
  "  slice's own worst drop to the drop at the slice pins."
  "- SRAM read data. The bench model of the banks drives zero after a cycle without a read, where the"
  "  kit's model keeps its last word, so the read data toggles more in the file. The timer leaves"
  "  those pins unused (see unreached pins)."
  "- Unnamed pins. A SAIF scope can't hold a slash, so instances whose own name holds one (clock buffers"
  "  on the reply buffer's gated clocks) take the activity that the timer propagates from their drivers."
  "- Unreached pins. The timer's activity search doesn't pass clock-to-output arcs of macros, so the"
  "  banks' read data in the slice, the slice outputs in the top and the pins that they feed keep no"
  "  activity (unknown above), although the file holds theirs. Their power is missing here. Pins on"
  "  the ungated clocks take the clock's own figure (clock), which equals the file's."
} {
  puts $line
}

# A level over its share of the specification's budget fails the split as a
# rail over the total does
set shares_over [expr {($slice_share > $slice_pct) + ($top_share > $top_pct)}]
if {$violated || $shares_over} {
  puts "IR SPLIT VIOLATED: $violated of 3 rails over the limit, $shares_over of 2 level shares over"
  exit 1
}
puts "IR SPLIT DONE: 3 rails MET, both level shares met"
exit 0
