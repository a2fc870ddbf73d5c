# ============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by clock gate
# ============================================================================

# The flops behind one clock gate are consecutive on a chain, so that
# neighbours share a branch of the tree and a chain crosses between gated
# branches only a few times. Each gate's flops are taken in strips west to
# east, down one strip and up the next. SDFHx1 has QN only, so every chain
# inverts.
set block  [ord::get_db_block]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# A buffer at the pin, inside the top row of the core
proc pin_buffer {name pin input output} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  $inst setLocation $x [expr {[$core yMax] - [$buffer getHeight]}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ---------------------------------------------------------------- flops and ports
# Flops are grouped by the driver of their clock net, a clock gate or the
# clock port.
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [$clock_net getName]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
    }
  }
  dict lappend groups $source [list {*}[centre $inst] $inst]
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set total [tcl::mathop::+ {*}[lmap {source members} $groups {llength $members}]]
if {$chains == 0 || $total < 2 * $chains} {
  error "scan_stitch.tcl: $total flops for $chains chains"
}

# ---------------------------------------------------------------- order
set strip [expr {10 * [$block getDbUnitsPerMicron]}]
set order {}
foreach source [lsort [dict keys $groups]] {
  set members [dict get $groups $source]
  set west [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop 0}]]
  set strips {}
  foreach flop $members {
    dict lappend strips [expr {([lindex $flop 0] - $west) / $strip}] $flop
  }
  foreach index [lsort -integer [dict keys $strips]] {
    set direction [expr {$index % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $strips $index]]
  }
}

# ---------------------------------------------------------------- chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set head [odb::dbNet_create $block "scan_chain_${chain}_head"]
  pin_buffer "scan_in_buffer_$chain" $scan_in [$scan_in getNet] $head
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

  # The tie that held scan_out low in the RTL goes
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      prune $driver
    }
  }
  pin_buffer "scan_out_buffer_$chain" $scan_out $previous $port_net
  puts "scan_stitch: chain $chain, [llength $band] flops"
}

global_connect
