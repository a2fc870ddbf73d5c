# ============================================================================
# macros.tcl : slice placement in two rows of four
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# Slices 0 to 3 form the north row under the band, 4 to 7 the south row,
# each row numbered west to east. All stand in R0.
set margin  12.0
set channel 12.0

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rns_slice"} {
    if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
      error "macros.tcl: unexpected slice [$inst getName]"
    }
    dict set slices $index $inst
  }
}
if {[lsort [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "macros.tcl: eight slices expected, found [dict keys $slices]"
}
set master [[dict get $slices 0] getMaster]
set width  [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]

dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set row    [expr {$index < 4 ? 1 : 0}]
  set x [expr {[$die xMin] / double($micron) + $margin + $column * ($width + $channel)}]
  set y [expr {[$die yMin] / double($micron) + $margin + $row * ($height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
}

# The channels between neighbouring slices of a row get soft placement
# blockages. Global placement had filled the north row's channels with about
# 4,200 cells of the reply merge, the output FIFO and the request queues,
# pulled there between the two rows' pins; a 12 um channel gives them no
# horizontal exit, and global routing overflowed there (run T4: 31 edges, all
# in the channel between slices 1 and 2). Soft blockages only keep global
# placement out: the edge placement, the clock tree and repair may still put
# buffers there.
set channels 0
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west [dict get $slices [expr {$row * 4 + $column}]]
    set east [dict get $slices [expr {$row * 4 + $column + 1}]]
    set box  [$west getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
                    [[$east getBBox] xMin] [$box yMax]]
    $blockage setSoft
    incr channels
  }
}
puts "macros.tcl: soft placement blockages over $channels channels between slices"

# Each slice output drives one clamp cell. The net between them is kept out
# of repair from here on: timing-driven global placement had buffered 17
# slice outputs ahead of their clamps (run T4). The clamp cells themselves
# stay open to repair, which may size them to another AND2, since a
# don't-touch clamp also bars buffering its iso_n enable (RSZ-3006).
set kept 0
dict for {index inst} $slices {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net   [$pin getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set clamp [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$clamp eq "NULL" || [llength [$net getBTerms]] ||
        ![regexp {^AND2x\d+_ASAP7_75t_} [[$clamp getMaster] getName]]} {
      error "macros.tcl: [$inst getName]/[[$pin getMTerm] getName] does not drive one clamp cell"
    }
    $net setDoNotTouch 1
    incr kept
  }
}
puts "macros.tcl: $kept slice-to-clamp nets kept out of repair"

set band [expr {[$die yMax] / double($micron) - $margin - 2 * $height - $channel}]
puts [format "macros.tcl: slices %.2f x %.2f um, north band %.2f um" $width $height $band]
