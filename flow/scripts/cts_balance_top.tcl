# ============================================================================
# cts_balance_top.tcl : slice clock pins, captures and register tree
# ============================================================================

# The tree builder drives the eight slice clock pins from one level of the
# macro tree, two nets of four pins each across 280 um, so the pins arrived
# 263 to 515 ps apart at SS, and its register tree spreads over about 190 ps.
# Behind both, the capture flops beside the slices missed hold by up to
# 171 ps (run T4). Delay buffers therefore go in ahead of each early slice
# pin until it meets the latest. Each slice's capture flops then take their
# clock from that slice's own feed, through a trunk and leaf buffers of their
# own, delayed to the pin arrival plus the middle of the view's clock tree
# paths, where the slice's port registers launch. Last, buffers at the
# register tree's root bring its mean to the same target. Arrivals are read
# at SS on placement parasitics, midway between early and late.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(RNS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict get $times core_clk slow]
}

# A clock buffer between a sink pin and its net, placed at x y
proc clock_buffer {iterm name x y} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delay buffers ahead of a sink pin until the arrival at probe reaches the
# target, a few at a time from the delay of the first
proc delay_until {iterm probe target prefix x y} {
  set count 0
  set step 25e-12
  while {$count < 24} {
    set now [slow_arrival $probe]
    if {$now >= $target - 8e-12} {
      break
    }
    set batch [expr {max(1, int(($target - $now) / $step * 0.8))}]
    for {set index 0} {$index < $batch} {incr index} {
      clock_buffer $iterm ${prefix}_$count $x $y
      incr count
    }
    global_connect
    estimate_parasitics -placement
    set after [slow_arrival $probe]
    set step [expr {max(10e-12, ($after - $now) / $batch)}]
  }
  return $count
}

# ---------------------------------------------------------------- view latency
set view $::env(RNS_VIEWS)/rns_slice_ss.lib
set text [read [open $view]]
foreach kind {min max} {
  if {![regexp [format {timing_type : %s_clock_tree_path;[^v]*values\("([-0-9.]+)"} $kind] $text -> value]} {
    error "cts_balance_top.tcl: no ${kind}_clock_tree_path in $view"
  }
  set tree($kind) [expr {$value * 1e-12}]
}
set internal [expr {($tree(min) + $tree(max)) / 2}]

# ---------------------------------------------------------------- slice pins
set slices [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rns_slice" ? [$inst getName] : [continue]}
}]]
set latest 0.0
foreach slice $slices {
  set latest [expr {max($latest, [slow_arrival $slice/core_clk])}]
}
set added 0
foreach slice $slices {
  set iterm [[$block findInst $slice] findITerm core_clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + round(1.35 * $micron)}]
  set before [slow_arrival $slice/core_clk]
  set count [delay_until $iterm $slice/core_clk $latest ${slice}_clkdelay $x $y]
  incr added $count
  puts [format "cts_balance_top: %s clock pin %.1f to %.1f ps with %d buffers (latest %.1f ps)" \
          $slice [expr {$before * 1e12}] [expr {[slow_arrival $slice/core_clk] * 1e12}] $count [expr {$latest * 1e12}]]
}

# ---------------------------------------------------------------- capture clocks
# The capture flops of a slice are the loads of its clamps in the reply merge
proc slice_captures {slice} {
  set flops {}
  foreach pin [$slice getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set output [[$load getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [string match u_reply_merge/capture_* [[$next getInst] getName]]} {
          lappend flops [$next getInst]
        }
      }
    }
  }
  return $flops
}

set leaf_size 32
set moved 0
foreach slice $slices {
  set inst  [$block findInst $slice]
  set iterm [$inst findITerm core_clk]
  set feed  [$iterm getNet]
  set flops [lsort -integer -index 1 [lmap flop [slice_captures $inst] {
    list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]
  }]]
  if {![llength $flops]} {
    error "cts_balance_top.tcl: no capture flops found at $slice"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + round(1.35 * $micron)}]

  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${slice}_capclk_trunk]
  set trunk_net [odb::dbNet_create $block ${slice}_capclk_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED

  set groups [expr {([llength $flops] + $leaf_size - 1) / $leaf_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $flops [expr {$group * $leaf_size}] [expr {($group + 1) * $leaf_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${slice}_capclk_leaf_$group]
    set leaf_net [odb::dbNet_create $block ${slice}_capclk_leaf_${group}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    foreach member $members {
      set clock [[lindex $member 0] findITerm CLK]
      $clock disconnect
      $clock connect $leaf_net
      incr moved
    }
  }
  incr added [expr {$groups + 1}]
}

# Tree buffers left without sinks go, back up the tree
set removed 0
set pruned 1
while {$pruned} {
  set pruned 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set pruned 1
    }
  }
}
global_connect
estimate_parasitics -placement
puts "cts_balance_top: $moved capture flops on their slices' clocks, $removed emptied tree buffers removed"

foreach slice $slices {
  set trunk [$block findInst ${slice}_capclk_trunk]
  lassign [$trunk getLocation] x y
  set target [expr {[slow_arrival $slice/core_clk] + $internal}]
  set count [delay_until [$trunk findITerm A] ${slice}_capclk_leaf_0/Y $target ${slice}_capdelay $x $y]
  incr added $count
  puts [format "cts_balance_top: %s captures at %.1f ps against %.1f ps with %d buffers" \
          $slice [expr {[slow_arrival ${slice}_capclk_leaf_0/Y] * 1e12}] [expr {$target * 1e12}] $count]
}

# ---------------------------------------------------------------- register tree
set target 0.0
foreach slice $slices {
  set target [expr {$target + [slow_arrival $slice/core_clk] + $internal}]
}
set target [expr {$target / [llength $slices]}]

proc register_mean {} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[string match *capclk* [get_full_name [get_nets -of_objects $pin]]]} {
      continue
    }
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set root [get_cells -quiet clkbuf_regs_0_*]
if {[llength $root] != 1} {
  error "cts_balance_top.tcl: no single root of the register tree"
}
set root_inst [sta::sta_to_db_inst $root]
lassign [$root_inst getLocation] root_x root_y
set before [register_mean]
if {$before < $target - 12e-12} {
  set step 25e-12
  set count 0
  while {[register_mean] < $target - 12e-12 && $count < 16} {
    set now [register_mean]
    set batch [expr {max(1, int(($target - $now) / $step * 0.8))}]
    for {set index 0} {$index < $batch} {incr index} {
      clock_buffer [$root_inst findITerm A] clkbalance_top_$count $root_x $root_y
      incr count
    }
    global_connect
    estimate_parasitics -placement
    set step [expr {max(10e-12, ([register_mean] - $now) / $batch)}]
  }
  incr added $count
}
puts [format "cts_balance_top: register mean %.1f to %.1f ps against target %.1f ps" \
        [expr {$before * 1e12}] [expr {[register_mean] * 1e12}] [expr {$target * 1e12}]]

if {$added} {
  detailed_placement
  estimate_parasitics -placement
}
