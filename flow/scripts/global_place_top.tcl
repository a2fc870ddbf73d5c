# ============================================================================
# global_place_top.tcl : top scan chains and checks after global placement
# ============================================================================

# The RTL carries chains 0 to 7 from the scan_in ports through the slices to
# the scan_out ports; the top's core_clk flops form the tails of those
# chains, between u_slice7's clamps and the ports. The ring_clk flops form
# chain 8. SDFHx1 has QN only, so every
# chain inverts. No chain ends on a synchronizer flop.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock port behind a flop, through buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set input $pin
          }
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Instances whose outputs drive nothing any more are removed, back to the tie
proc prune {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        prune [$iterm getInst]
      }
    }
  }
}

# Serpentine order in 10 um strips, west to east
proc serpentine {flops} {
  set strip [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set west [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 0}]]
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {([lindex $flop 0] - $west) / $strip}] $flop
  }
  set order {}
  foreach index [lsort -integer [dict keys $strips]] {
    set direction [expr {$index % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $strips $index]]
  }
  return $order
}

# A chain may not end on a synchronizer flop: the last one that is not
# moves to the end
proc safe_tail {band} {
  set last [expr {[llength $band] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync* [[lindex $band $index 2] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "global_place_top.tcl: a chain holds synchronizer flops only"
  }
  set flop [lindex $band $index]
  return [concat [lreplace $band $index $index] [list $flop]]
}

# Connect SI of each flop to the previous output; returns the last QN net
proc stitch {band head} {
  set block [ord::get_db_block]
  set previous $head
  foreach flop $band {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

source $::env(RNS_FLOW)/scripts/global_place_edge.tcl

# ---------------------------------------------------------------- flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    core_clk { lappend core_flops [list {*}[centre $inst] $inst] }
    ring_clk { lappend ring_flops [list {*}[centre $inst] $inst] }
    default  { error "global_place_top.tcl: [$inst getName] is clocked by neither core_clk nor ring_clk" }
  }
}
set slice_chains 8
if {[llength $core_flops] < 2 * $slice_chains || [llength $ring_flops] < 2} {
  error "global_place_top.tcl: [llength $core_flops] core and [llength $ring_flops] ring flops"
}

# ---------------------------------------------------------------- chains 0 to 7
# Each chain runs through the eight slices as the RTL has it and then
# through its band of the top's flops, from the scan_out clamp of u_slice7
# to the scan_out port. Stitched at the head instead, the layout drove
# u_slice0's scan inputs from top flops, which the RTL and equivalence
# comparisons can't list as rewired (they take top ports only), and the
# port's path ran from the sequencer through u_slice7's clamp (-43 ps at
# SS, run T7). Each chain first takes, as its last flop, the top flop
# nearest its port that is not a synchronizer; the rest of the serpentine
# is cut into eight bands, each run from the end nearer its clamp.
proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tails {}
set pool $core_flops
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set port [port_centre [$block findBTerm "scan_out\[$chain\]"]]
  set best -1
  set best_distance {}
  set index 0
  foreach flop $pool {
    if {![string match *sync* [[lindex $flop 2] getName]]} {
      set d [distance $port [lrange $flop 0 1]]
      if {$best < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    incr index
  }
  if {$best < 0} {
    error "global_place_top.tcl: no flop left for the tail of chain $chain"
  }
  lappend tails [lindex $pool $best]
  set pool [lreplace $pool $best $best]
}

set order [serpentine $pool]
set total [llength $order]
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set band [lrange $order [expr {$chain * $total / $slice_chains}] \
                          [expr {($chain + 1) * $total / $slice_chains - 1}]]
  set tail_flop [lindex $tails $chain]

  # The port net loses its driver: the port buffer that the flow put in
  # before global placement goes, and the clamp drives the band instead
  set bterm    [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] != 1 || ![[lindex [$port_net getITerms] 0] isOutputSignal]} {
    error "global_place_top.tcl: scan_out\[$chain\] has other loads than its port"
  }
  set driver [lindex [$port_net getITerms] 0]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set head [[$port_buffer findITerm A] getNet]
    $driver disconnect
    [$port_buffer findITerm A] disconnect
    odb::dbInst_destroy $port_buffer
  } else {
    set head [odb::dbNet_create $block "scan_clamp_out_$chain"]
    $driver disconnect
    $driver connect $head
  }
  set clamp NULL
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} {
      set clamp $iterm
    }
  }
  if {$clamp eq "NULL" || [llength [$head getITerms]] != 1} {
    error "global_place_top.tcl: the clamp of scan_out\[$chain\] drives other loads"
  }
  if {![string match *clamp* [[$clamp getInst] getName]]} {
    puts "global_place_top: warning: scan_out\[$chain\] comes from [[$clamp getInst] getName]"
  }
  set start [centre [$clamp getInst]]
  set end   [lrange $tail_flop 0 1]
  set first [lrange [lindex $band 0] 0 1]
  set last  [lrange [lindex $band end] 0 1]
  if {[distance $start $last] + [distance $first $end] < [distance $start $first] + [distance $last $end]} {
    set band [lreverse $band]
  }
  lappend band $tail_flop

  set tail [stitch $band $head]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$end
  $buffer setPlacementStatus PLACED
  puts "global_place_top: chain $chain, [llength $band] top flops after u_slice0 to u_slice7"
}

# ---------------------------------------------------------------- chain 8
# The RTL ties scan_out[8] low; the tie goes and the last ring flop drives it
set band [safe_tail [serpentine $ring_flops]]
set scan_in  [$block findBTerm "scan_in\[$slice_chains\]"]
set scan_out [$block findBTerm "scan_out\[$slice_chains\]"]
# The RTL leaves scan_in[8] unused, so the flow gave it no port buffer
# before global placement, and the first ring flop met the port directly
# (run T7's sign-off, port_buffers): a buffer goes in at the port.
set head [$scan_in getNet]
set loads [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
} elseif {[llength $loads] == 0} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_in_buffer_$slice_chains]
  set net [odb::dbNet_create $block scan_in_buffer_${slice_chains}_net]
  [$buffer findITerm A] connect $head
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[port_centre $scan_in]
  $buffer setPlacementStatus PLACED
  set head $net
} else {
  error "global_place_top.tcl: scan_in\[$slice_chains\] drives [llength $loads] loads"
}
set tail [stitch $band $head]

set port_net [$scan_out getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    $iterm disconnect
    prune $driver
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$slice_chains]
[$buffer findITerm A] connect $tail
[$buffer findITerm Y] connect $port_net
set location [lrange [lindex $band end] 0 1]
$buffer setLocation {*}$location
$buffer setPlacementStatus PLACED
puts "global_place_top: chain $slice_chains, [llength $band] ring flops"

global_connect
source $::env(RNS_FLOW)/scripts/check_placed.tcl
