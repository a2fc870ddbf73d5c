# ============================================================================
# cts_balance_top.tcl : slice clock pins, captures and register trees
# ============================================================================

# The tree builder drives the eight slice clock pins from one level of the
# macro tree, two nets of four pins each across 280 um, so the pins arrived
# 263 to 515 ps apart at SS, and its register tree spreads over about 190 ps.
# Behind both, the capture flops beside the slices missed hold by up to
# 171 ps (run T4). Delay buffers therefore go in ahead of each early slice
# pin until it meets the latest. Each slice's capture flops then take their
# clock from that slice's own feed, through a trunk and leaf buffers of their
# own, delayed to the pin arrival plus the middle of the view's clock tree
# paths, where the slice's port registers launch. Last, buffers ahead of
# each region's register tree (band, channel between the rows, west margin;
# cts_prepare_top.tcl) bring that region's mean to the same target.
# Arrivals are read at SS on placement parasitics, midway between early and
# late.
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
proc clock_buffer {iterm name x y {master BUFx24_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
# target, a few at a time from the delay of the first. Eleven BUFx24 at one
# spot ahead of u_slice5's captures made the worst VDD drop of the top,
# 13.4% (run T7), so the buffers now stand 2.16 um apart along the row,
# alternately east and west of the sink. In run T8 they were BUFx4, and the
# last one ahead of each slice pin drove the pin and the capture trunk,
# 31 fF, at 107 ps of slew and 67 ps of delay at SS against 32 ps at FF, a
# spread between corners that the register tree does not have; from T9 to
# T14 they were BUFx24. A BUFx24 that drives only the next one's input
# draws 5.6 times the power of a BUFx4 in the same place (8.64 against
# 1.55 in the SS library's units at 800 MHz) for the same delay, 28.1 ps
# against 28.7 ps at SS and 15.0 ps against 14.6 ps at FF: T14's 168 delay
# buffers drew 1.9 mW of the top's 18.2 mW on VDD, and ten of them stood by
# the worst VDD node. The chains are BUFx4 again, and none of them drives a
# heavy load: the chain ahead of a slice pin stands ahead of its tap buffer
# (clkfeed_*), which drives the pin and the capture trunk as on the slices
# that need no delay. The first batch assumes 30 ps a buffer, more than
# one gives, so that it stops short of the target rather than past it.
set ::rns_delay_master BUFx4_ASAP7_75t_L
# The tree builder's leaf cell (backend.mk), also the cell of the leaves
# that this file adds
set ::rns_sink_master $::env(RNS_CLOCK_LEAF)
proc delay_until {iterm probe target prefix x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set step 30e-12
  while {$count < 32} {
    set now [slow_arrival $probe]
    # Stop where one more buffer would overshoot by more than it is short:
    # stopping at 8 ps short left u_slice1's captures 20.8 ps past their
    # target with BUFx4 (a trial on T14's placement)
    if {$now >= $target - 0.5 * $step} {
      break
    }
    set batch [expr {max(1, int(($target - $now) / $step * 0.8))}]
    for {set index 0} {$index < $batch} {incr index} {
      set offset [expr {round(($count / 2 + 1) * 2.16 * $micron) * ($count % 2 ? -1 : 1)}]
      clock_buffer $iterm ${prefix}_$count [expr {$x + $offset}] $y $::rns_delay_master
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

# ---------------------------------------------------------------- slice feeds
# The tree builder fed the slice pins from one level of its macro tree, and
# its wires to the south row ran some 150 um over the north row: routed,
# those pins came up to 140 ps later than on placement parasitics, and the
# wire-dominated feeds parted from the cell-dominated register tree between
# SS and FF (hold -169 ps at FF, run T5). Each slice pin now gets a feed of
# its own from the clock port, through buffers at most 40 um apart in the
# top's own rows: down from the port to the band, along the band to the
# north row's pins, down the middle channel between the north slices and
# along the channel between the rows to the south row's pins. Each pin
# hangs on a tap buffer of its own, and the macro tree is removed.
# The flow sources this file inside a procedure: the feed's settings are
# kept in global variables by their full names.
set ::rns_feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::rns_feed_step   [expr {40.0 * $micron}]
set ::rns_feed_count  0

proc feed_buffer {input x y} {
  set block [ord::get_db_block]
  set index $::rns_feed_count
  set buffer [odb::dbInst_create $block $::rns_feed_master clkfeed_$index]
  set net [odb::dbNet_create $block clkfeed_${index}_net]
  incr ::rns_feed_count
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Buffers on a straight run from x0 y0 to x1 y1, the last one at its end
proc feed_run {net x0 y0 x1 y1} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < $micron} {
    return $net
  }
  set count [expr {int(ceil($length / $::rns_feed_step))}]
  for {set k 1} {$k <= $count} {incr k} {
    set net [feed_buffer $net [expr {$x0 + ($x1 - $x0) * $k / double($count)}] \
               [expr {$y0 + ($y1 - $y0) * $k / double($count)}]]
  }
  return $net
}

# Along a row's line from the middle channel, west and east, a tap at each pin
proc feed_row {source line mid_x members} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach side {west east} {
    set pins {}
    foreach slice $members {
      set iterm [[$block findInst $slice] findITerm core_clk]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($side eq "west") == ($x < $mid_x)} {
        lappend pins [list $x $iterm [$box yMax]]
      }
    }
    set pins [lsort -real -index 0 $pins]
    if {$side eq "west"} {
      set pins [lreverse $pins]
    }
    set net $source
    set at $mid_x
    foreach pin $pins {
      lassign $pin x iterm top
      set net [feed_run $net $at $line $x $line]
      set at $x
      $iterm connect [feed_buffer $net $x [expr {$top + 1.35 * $micron}]]
    }
  }
}

# Buffers left without loads go, back up the tree. The tree builder hangs
# dummy loads (buffers whose output is open) on some leaf nets to even out
# their loads; they are not loads. Counted as loads, they kept the capture
# flops' tree from the tree builder alive after its flops had moved to the
# slices' feeds: 75 buffers and 19 dummy loads on the clock port with no
# flop behind them, among them a chain of three wire buffers across the
# north-east slice to a leaf that drove only a dummy load; one of them,
# wire12299, slewed at 1,162 ps at its input and made the worst VDD and
# VSS drop of the top (run T13). A net whose only loads are
# dummy loads goes with them and its driver.
proc is_dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc prune_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set dummies 0
  set pruned 1
  while {$pruned} {
    set pruned 0
    # Dummy loads destroyed in this pass are still in the pass's list
    set gone [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $gone $inst] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loads {}
      set dead 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {![is_dummy_load $iterm]} {
          set dead 0
          break
        }
        lappend loads [$iterm getInst]
      }
      if {!$dead} {
        continue
      }
      foreach load $loads {
        dict set gone $load 1
        odb::dbInst_destroy $load
        incr dummies
      }
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set pruned 1
    }
  }
  if {$dummies} {
    puts "cts_balance_top: $dummies dummy loads removed with the buffers that drove only them"
  }
  return $removed
}

set slices [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rns_slice" ? [$inst getName] : [continue]}
}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  error "cts_balance_top.tcl: eight slices expected, found $slices"
}
foreach slice $slices {
  [[$block findInst $slice] findITerm core_clk] disconnect
}
set core      [$block getCoreArea]
set port      [$block findBTerm core_clk]
set port_box  [[lindex [$port getBPins] 0] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set mid_x     [expr {([[[$block findInst u_slice1] getBBox] xMax] + [[[$block findInst u_slice2] getBBox] xMin]) / 2}]
set band_y    [expr {[[[$block findInst u_slice0] getBBox] yMax] + 6 * $micron}]
set row_y     [expr {([[[$block findInst u_slice4] getBBox] yMax] + [[[$block findInst u_slice0] getBBox] yMin]) / 2}]
set spine     [feed_run [$port getNet] $port_x [expr {[$core yMax] - 2 * $micron}] $mid_x $band_y]
feed_row $spine $band_y $mid_x {u_slice0 u_slice1 u_slice2 u_slice3}
set row_spine [feed_run $spine $mid_x $band_y $mid_x $row_y]
feed_row $row_spine $row_y $mid_x {u_slice4 u_slice5 u_slice6 u_slice7}

# The region roots of the register trees (cts_prepare_top.tcl) hang on the
# same feeds: the band's along the band, the channel's along the channel
# between the rows, the west margin's along the band and down the margin.
# The tree builder had fed them through its own tree from the port, with
# wires of up to 114 ps and ten delay buffers sized to the slices' view
# latency (run T10's first tree: registers 130 to 190 ps after the target).
foreach inst [$block getInsts] {
  if {![string match clkregion_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  $input disconnect
  switch -glob [$inst getName] {
    clkregion_band* { set net [feed_run $spine $mid_x $band_y $x $band_y] }
    clkregion_row*  { set net [feed_run $row_spine $mid_x $row_y $x $row_y] }
    default {
      set net [feed_run [feed_run $spine $mid_x $band_y $x $band_y] $x $band_y $x $y]
    }
  }
  $input connect $net
}
set removed [prune_dead_buffers]
global_connect
estimate_parasitics -placement
set added $::rns_feed_count
puts "cts_balance_top: slice feeds of $::rns_feed_count buffers from the clock port, $removed macro tree buffers removed"

# ---------------------------------------------------------------- slice pins
set latest 0.0
foreach slice $slices {
  set latest [expr {max($latest, [slow_arrival $slice/core_clk])}]
}
foreach slice $slices {
  set iterm [[$block findInst $slice] findITerm core_clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + round(1.35 * $micron)}]
  set before [slow_arrival $slice/core_clk]
  set tap [[lindex [lmap pin [[$iterm getNet] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
  if {![string match clkfeed_* [$tap getName]]} {
    error "cts_balance_top.tcl: $slice/core_clk is driven by [$tap getName], not by its feed's tap buffer"
  }
  set count [delay_until [$tap findITerm A] $slice/core_clk $latest ${slice}_clkdelay $x $y]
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

# Leaves of 16 flops under branches of 4 leaves: with leaves of 32 straight
# off the trunk, a capture clock pin reached 108 ps of slew at TT (run T5).
# The leaves and branches are BUFx6f and the trunk BUFx12f (BUFx24 up to
# T14): a BUFx24 leaf drew 13 uW at T14's sign-off, a flop 1.1 uW, and
# BUFx6f drives a leaf's 16 flops (about 12 fF) at 22.5 ps of slew at SS
# for a quarter of the power.
set ::rns_leaf_master  $::rns_sink_master
set ::rns_trunk_master BUFx12f_ASAP7_75t_L
set leaf_size 16
set branch_size 4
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

  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::rns_trunk_master] ${slice}_capclk_trunk]
  set trunk_net [odb::dbNet_create $block ${slice}_capclk_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED

  set groups [expr {([llength $flops] + $leaf_size - 1) / $leaf_size}]
  for {set group 0} {$group < $groups} {incr group} {
    if {$group % $branch_size == 0} {
      set span [lrange $flops [expr {$group * $leaf_size}] [expr {($group + $branch_size) * $leaf_size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $span {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set index [expr {$group / $branch_size}]
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::rns_leaf_master] ${slice}_capclk_branch_$index]
      set branch_net [odb::dbNet_create $block ${slice}_capclk_branch_${index}_net]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect $trunk_net
      [$branch findITerm Y] connect $branch_net
      $branch setLocation [expr {$sum_x / [llength $span]}] [expr {$sum_y / [llength $span]}]
      $branch setPlacementStatus PLACED
      incr added
    }
    set members [lrange $flops [expr {$group * $leaf_size}] [expr {($group + 1) * $leaf_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::rns_leaf_master] ${slice}_capclk_leaf_$group]
    set leaf_net [odb::dbNet_create $block ${slice}_capclk_leaf_${group}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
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
set removed [prune_dead_buffers]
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

# ---------------------------------------------------------------- stray sinks
# The tree builder's leaves in the region trees hold ten sinks each, but in
# the channel between the slice rows, a line of registers 600 um long, some
# leaves took registers up to 134 um from their buffer, and one register
# hung on a branch net of the band's tree 131 um away (run T11: 10 nets with
# a register over 30 um from its driver). Their clock pins were the 7 (T11)
# and 19 (T10) pins over the 60 ps clock slew limit at TT. Each register
# further than the limit from its driver moves to the nearest leaf of its
# region's tree that has room; registers with no leaf in reach are grouped,
# and each group gets a leaf buffer of its own, driven from the branch net
# of the nearest leaf. The tree builder's wire buffers (wire*, max_length*)
# give their nets other names: in run T13 a leaf's registers up to 150 um
# away hung behind one of them, unseen by a search over the tree builder's
# net names, and their clock pins slewed at 271 ps at TT. The nets of each
# region's tree are therefore found by walking down from its root buffer
# (clkregion_*), whatever their names; wire buffers left without loads go
# with the dead buffers afterwards.
proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nets of the tree under a root buffer, each as {net driver}
proc tree_nets {root} {
  set nets {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![is_dummy_load $iterm]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    lappend nets [list $net $driver]
  }
  return $nets
}

proc regroup_stray_sinks {limit_um capacity} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  # Region-tree nets: driver and register clock pins; leaves drive only
  # registers (and dummy loads) from a tree builder's leaf buffer
  set leaves {}
  set strays {}
  foreach root [$block getInsts] {
    if {![regexp {^clkregion_([a-z]+[0-9]*)$} [$root getName] -> region]} {
      continue
    }
    foreach entry [tree_nets $root] {
      lassign $entry net driver
      if {$driver eq "NULL"} {
        continue
      }
      set sinks {}
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_dummy_load $iterm]} {
          continue
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
        } elseif {[$iterm isInputSignal]} {
          incr buffers
        }
      }
      # A region of a few registers can have no tree below its root, whose
      # net is then the region's one leaf
      set leaf_driver [expr {[string match clkbuf_* [$driver getName]] || [string match clkregion_* [$driver getName]]}]
      if {$buffers == 0 && [llength $sinks] && $leaf_driver} {
        lappend leaves [list $net $driver $region]
      }
      # A register behind a wire buffer of the tree builder (wire*,
      # max_length*) has one stage more than the registers of the leaves:
      # in T14, 4 registers behind wire12301, 150 um from its leaf, made
      # the port skew (74.6 ps at SS). They count as strays wherever they are.
      foreach iterm $sinks {
        if {!$leaf_driver || [manhattan [$iterm getInst] $driver] > $limit} {
          lappend strays [list $iterm $region]
        }
      }
    }
  }
  set moved 0
  set orphans {}
  foreach stray $strays {
    lassign $stray iterm region
    set flop [$iterm getInst]
    set best NULL
    set best_distance $limit
    foreach leaf $leaves {
      lassign $leaf net driver leaf_region
      if {$leaf_region ne $region} {
        continue
      }
      set distance [manhattan $flop $driver]
      set count [llength [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
      if {$distance <= $best_distance && $count < $capacity} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    } else {
      lappend orphans $stray
    }
  }
  # Orphans near each other share a new leaf of the tree builder's leaf cell
  set master [[ord::get_db] findMaster $::rns_sink_master]
  set created 0
  while {[llength $orphans]} {
    lassign [lindex $orphans 0] seed region
    set group {}
    set rest {}
    foreach orphan $orphans {
      lassign $orphan iterm orphan_region
      if {$orphan_region eq $region && [llength $group] < $capacity &&
          [manhattan [$iterm getInst] [$seed getInst]] <= $limit} {
        lappend group $iterm
      } else {
        lappend rest $orphan
      }
    }
    set orphans $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    # Branch net: the input of the nearest leaf driver of the region
    set branch NULL
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf net driver leaf_region
      if {$leaf_region ne $region} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set branch [[$driver findITerm A] getNet]
        set best_distance $distance
      }
    }
    if {$branch eq "NULL"} {
      error "cts_balance_top.tcl: no leaf of region $region for [llength $group] stray registers"
    }
    set name clkstray_${region}_$created
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_${name}_clkregion_${region}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr created
  }
  puts [format "cts_balance_top: %d registers over %.0f um from their clock driver or behind a wire buffer; %d moved to a nearer leaf, %d new leaf buffers for the rest" \
          [llength $strays] $limit_um $moved $created]
  return $created
}

incr added [regroup_stray_sinks 25.0 12]
set removed [prune_dead_buffers]
puts "cts_balance_top: $removed buffers left without registers by the regrouping removed"
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- register tree
set target 0.0
foreach slice $slices {
  set target [expr {$target + [slow_arrival $slice/core_clk] + $internal}]
}
set target [expr {$target / [llength $slices]}]

# Mean arrival at SS of the register clock pins, captures left out, by the
# region whose tree they hang on.
# A register's region is the tree it hangs on, from the root buffer down
# (cts_prepare_top.tcl splits a region's groups into trees of their own)
set ::rns_member [dict create]
foreach root [$block getInsts] {
  if {![regexp {^clkregion_([a-z]+[0-9]*)$} [$root getName] -> region]} {
    continue
  }
  foreach entry [tree_nets $root] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set ::rns_member [[$iterm getInst] getName] $region
      }
    }
  }
}

proc region_of {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::rns_member $name] ? [dict get $::rns_member $name] : "none"}]
}

proc region_means {} {
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[string match *capclk* [get_full_name [get_nets -of_objects $pin]]]} {
      continue
    }
    set region [region_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$region eq "none"} {
      continue
    }
    dict incr counts $region
    dict set sums $region [expr {[dict exists $sums $region] ? [dict get $sums $region] : 0.0}]
    dict set sums $region [expr {[dict get $sums $region] + [dict get $corners slow]}]
  }
  set means [dict create]
  dict for {region sum} $sums {
    dict set means $region [expr {$sum / [dict get $counts $region]}]
  }
  return $means
}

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

# Each region's root gets delay buffers until its registers' mean meets the
# target; a region already past the target is reported as it is
set roots [lsort [lmap inst [$block getInsts] {
  expr {[string match clkregion_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $roots]} {
  error "cts_balance_top.tcl: no region roots (clkregion_*) of the register trees"
}
set before [region_means]
foreach name $roots {
  set region [string range $name [string length clkregion_] end]
  if {![dict exists $before $region]} {
    puts "cts_balance_top: region $region has no registers left"
    continue
  }
  set root_inst [$block findInst $name]
  lassign [$root_inst getLocation] root_x root_y
  set step 30e-12
  set count 0
  # The delay buffers stand in a line from the root, 4.32 um apart along
  # the band and the channel, and 5.4 um apart up the west margin. Placed
  # 2.16 um apart on both sides of the root, the west margin's ten BUFx24
  # filled 8 x 1 um and made the worst VDD drop of the top, 17.3 mV at
  # clkbalance_west_8 (run T11; T10 likewise at clkbalance_west_6), and the
  # band's sixteen 12.0 mV. Each new buffer goes in at the chain's input,
  # one step further from the root towards the feed, and the feed's last
  # buffer moves on ahead of it, so that no buffer of the chain drives more
  # than one step of wire. Until a trial on T14's placement each new buffer went in
  # next to the root's input but one step further out, so that the last one
  # drove the whole line back to the root: with BUFx4, 39 um at 79 ps on
  # the channel's west group, a wire-dominated delay that scales less
  # between corners than the rest of the tree.
  set head [$root_inst findITerm A]
  set feed_inst NULL
  foreach pin [[$head getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match clkfeed_* [[$pin getInst] getName]]} {
      set feed_inst [$pin getInst]
    }
  }
  # The chain grows towards where the feed comes from, along the feed's
  # last step: up the west margin and the channel below the band, along the
  # band and the channel between the rows. The feed's last buffer stops at
  # the buffer that drives it, so that the net before it (on the band's
  # tree that of the spine, shared with every slice's feed) gets no longer;
  # a chain that runs on past that point hangs on the feed's last buffer
  # over the rest.
  set axis 0
  set direction 1
  set from NULL
  if {$feed_inst ne "NULL"} {
    foreach pin [[[$feed_inst findITerm A] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] px py
        set axis [expr {abs($py - $root_y) > abs($px - $root_x) ? 1 : 0}]
        set from [lindex [list $px $py] $axis]
        set at [lindex [list $root_x $root_y] $axis]
        if {$from != $at} {
          set direction [expr {$from > $at ? 1 : -1}]
        } else {
          set from NULL
        }
      }
    }
  }
  set west [expr {$axis == 1}]
  set spacing [expr {$west ? 5.4 : 4.32}]
  while {[dict get [region_means] $region] < $target - 0.5 * $step && $count < 32} {
    set now [dict get [region_means] $region]
    set batch [expr {max(1, int(($target - $now) / $step * 0.8))}]
    for {set index 0} {$index < $batch} {incr index} {
      set offset [expr {$direction * round(($count + 1) * $spacing * $micron)}]
      if {$west} {
        set buffer [clock_buffer $head clkbalance_${region}_$count $root_x [expr {$root_y + $offset}] $::rns_delay_master]
      } else {
        set buffer [clock_buffer $head clkbalance_${region}_$count [expr {$root_x + $offset}] $root_y $::rns_delay_master]
      }
      set head [$buffer findITerm A]
      incr count
    }
    if {$feed_inst ne "NULL" && $from ne "NULL"} {
      set at [expr {[lindex [list $root_x $root_y] $axis] + $direction * round(($count + 1) * $spacing * $micron)}]
      if {$direction * ($at - $from) > 0} {
        set at $from
      }
      if {$west} {
        $feed_inst setLocation $root_x $at
      } else {
        $feed_inst setLocation $at $root_y
      }
    }
    global_connect
    estimate_parasitics -placement
    set step [expr {max(10e-12, ([dict get [region_means] $region] - $now) / $batch)}]
  }
  incr added $count
  puts [format "cts_balance_top: region %s registers at %.1f to %.1f ps against target %.1f ps with %d buffers" \
          $region [expr {[dict get $before $region] * 1e12}] [expr {[dict get [region_means] $region] * 1e12}] \
          [expr {$target * 1e12}] $count]
}
puts [format "cts_balance_top: register mean %.1f ps against target %.1f ps" \
        [expr {[register_mean] * 1e12}] [expr {$target * 1e12}]]

if {$added} {
  detailed_placement
  estimate_parasitics -placement
}
