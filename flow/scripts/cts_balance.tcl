# ============================================================================
# cts_balance.tcl : ungated register tree delayed to the mean arrival
# ============================================================================

# Runs under the flow's environment ('make run') on the built tree and writes
# 4_2_balance.odb, which the flow then routes. It reads 4_1_cts.odb, so that
# a rerun starts from the unbalanced tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------- spacing rule
# The tree's root nets lose their double-spacing rule before routing. With
# it, the global router took the root net 271 um round the bank pairs for
# 53 um of pin spread, and that wire alone added 130 ps. Built without the
# rule, the tree came out with 5,201 hold misses at the scan inputs and ran
# out of hold buffers, so the rule is dropped only here.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "cts_balance: spacing rule taken off $cleared clock nets"

# ---------------------------------------------------------------- sinks on branch nets
# The tree builder can leave a register on a net that also drives the next
# level's buffers. Behind 16 buffer inputs its clock slew reached 167 ps
# against 60 (run S10), so each such register moves to the nearest leaf
# buffer below it.
proc rns_leaf_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  set registers 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  return [expr {$registers ? [$output getNet] : "NULL"}]
}

set moved 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
      lappend registers $load
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set leaf [rns_leaf_output $inst]
      if {$leaf ne "NULL"} {
        lappend leaves [list $inst $leaf]
      }
    }
  }
  if {![llength $leaves] || ![llength $registers]} {
    continue
  }
  foreach load $registers {
    lassign [[$load getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf buffer leaf_net
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_net]
      }
    }
    puts "cts_balance: [[$load getInst] getName] from [$net getName] to [[lindex $best 1] getName]"
    $load disconnect
    $load connect [lindex $best 1]
    incr moved
  }
}
puts "cts_balance: $moved registers moved from branch nets to leaf buffers"

# ---------------------------------------------------------------- balance
# The tree builder balances the ungated register tree against the inputs of
# the clock gates, not against the flops behind them. The reply buffer's
# gated rows then arrive 70 ps later at placement and 120 ps after routing,
# the mean moves with them, and the port registers on the ungated tree sit
# far ahead of it. Port budgets count from that mean, so buffers go in at
# the ungated tree's root until its mean reaches the mean of all registers.
# Placement parasitics show only a third of the gap, so the balance is
# judged on a trial global route.
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(RNS_SDC)
set_propagated_clock [all_clocks]
global_route
estimate_parasitics -global_routing

set root [get_cells -quiet clkbuf_regs_0_*]
if {[llength $root] != 1} {
  error "cts_balance.tcl: no single root of the ungated register tree"
}
set root_input [get_pins -of_objects $root -filter "direction == input"]

proc rns_tree_means {} {
  set all 0.0
  set count 0
  set ungated 0.0
  set ungated_count 0
  dict for {pin corners} [dict get [clock_arrival::latencies] core_clk] {
    set latency [dict get $corners slow]
    set all [expr {$all + $latency}]
    incr count
    if {[string match *core_clk_regs* [get_full_name [get_nets -of_objects $pin]]]} {
      set ungated [expr {$ungated + $latency}]
      incr ungated_count
    }
  }
  if {!$ungated_count} {
    error "cts_balance.tcl: no register on the ungated tree"
  }
  return [list [expr {$all / $count}] [expr {$ungated / $ungated_count}] $ungated_count]
}

set step 0
while {1} {
  lassign [rns_tree_means] mean ungated_mean ungated_count
  puts [format "cts_balance: mean %.1f ps, ungated tree %.1f ps over %d registers, %d buffers added" \
          [expr {$mean * 1e12}] [expr {$ungated_mean * 1e12}] $ungated_count $step]
  if {$ungated_mean >= $mean - 12e-12 || $step >= 8} {
    break
  }
  # insert_buffer stops with a floating-point fault on global-route
  # parasitics, so the buffer is put in through the database
  set block  [ord::get_db_block]
  set sink   [$block findInst [get_full_name $root]]
  set input  [$sink findITerm [get_property $root_input lib_pin_name]]
  set feed   [$input getNet]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbalance_$step]
  set net    [odb::dbNet_create $block clkbalance_net_$step]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$sink getLocation]
  $buffer setPlacementStatus PLACED
  detailed_placement
  global_connect
  global_route
  estimate_parasitics -global_routing
  incr step
}

# Port budgets count from the new mean
source $::env(RNS_SDC)
write_sdc $::env(RESULTS_DIR)/4_2_balance.sdc
write_db $::env(RESULTS_DIR)/4_2_balance.odb
