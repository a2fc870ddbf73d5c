# ============================================================================
# cts_prepare_top.tcl : top registers split by region before the tree
# ============================================================================

source $::env(RNS_FLOW)/scripts/cts_prepare.tcl

# The top's core_clk registers lie in three places: the band along the
# north edge, the channel between the slice rows and the west margin. One
# tree over all of them put its upper buffers in the channels, where the
# only legal rows between those places are, and one of them drove leaf
# buffers in the band 115 um away: the registers arrived 659 to 827 ps late
# at SS (run T9), which made most of the hold repair and the port skew. Each
# place now gets a root buffer of its own at the centre of its registers,
# and the tree builder grows a tree under each; the balance after the tree
# brings each region's mean arrival to the target.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]

set north [[$block findInst u_slice0] getBBox]
set south [[$block findInst u_slice4] getBBox]
set band_y  [$north yMax]
set row_lo  [$south yMax]
set row_hi  [$north yMin]
set west_x  [$north xMin]

# The capture flops beside each slice (the loads of its clamps in the reply
# merge) move onto their slice's feed after the tree, so they stay out of
# the regions: counted in, they had made the channel's tree three times as
# large and its registers 250 ps later than the target
set captures [dict create]
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  foreach pin [$slice getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      set output [[$load getInst] findITerm Y]
      if {![$load isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [string match u_reply_merge/capture_* [[$next getInst] getName]]} {
          dict set captures [[$next getInst] getName] 1
        }
      }
    }
  }
}

set members [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $captures [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $band_y} {
    set region band
  } elseif {$y >= $row_lo && $y < $row_hi} {
    set region row
  } elseif {$x < $west_x} {
    set region west
  } else {
    set region other
  }
  dict lappend members $region $iterm
}

# A region's registers can lie in separate groups along it: the channel
# between the rows held 134 registers at its west end (x = 0 to 60 um), 30
# at x = 140 to 200 um and 64 at x = 260 to 390 um (run T14). One root at
# their centre (x = 126 um) took the clock from the channel's middle west
# past the eastern groups and back, and a leaf of the tree builder reached
# 150 um from its buffer: the port skew of T14 (74.6 ps at SS) was at such
# a register. Each group along a region, split where its registers leave a
# gap of more than 40 um, gets a root of its own, however few its
# registers: a lone register 120 um west of the band's others, joined to
# the band's tree in a trial, hung on a branch net 146 um away and came
# 89 ps after the mean.
proc split_by_gaps {sinks axis gap_um} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {$axis eq "x" ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks {
    list $iterm [lindex [[$iterm getInst] getLocation] $index]
  }]]
  set groups {}
  set group {}
  set last {}
  foreach entry $sorted {
    lassign $entry iterm at
    if {$last ne "" && $at - $last > $gap_um * $micron} {
      lappend groups $group
      set group {}
    }
    lappend group [lindex $entry 0]
    set last $at
  }
  lappend groups $group
  return $groups
}

set regions [dict create]
dict for {region sinks} $members {
  set groups [split_by_gaps $sinks [expr {$region eq "west" ? "y" : "x"}] 40.0]
  if {[llength $groups] == 1} {
    dict set regions $region $sinks
    continue
  }
  for {set k 0} {$k < [llength $groups]} {incr k} {
    dict set regions $region$k [lindex $groups $k]
  }
}

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
dict for {region sinks} $regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set buffer [odb::dbInst_create $block $master clkregion_$region]
  set net [odb::dbNet_create $block clkregion_${region}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts "cts_prepare_top: $count core_clk sinks in region $region"
}
puts "cts_prepare_top: [dict size $captures] capture flops left on the port's net"
global_connect
detailed_placement
