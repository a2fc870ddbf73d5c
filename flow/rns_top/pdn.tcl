# ============================================================================
# pdn.tcl : top grid, VDD always on, VDDS to the slices, shared VSS
# ============================================================================

# ---------------------------------------------------------------- nets
# The slices' VDD pins sit on the switched rail; everything else on VDD
add_global_connection -net VDDS -inst_pattern {^u_slice[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD  -inst_pattern {^(?!u_slice[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# ---------------------------------------------------------------- bump grid
# Bumps stand on a 50 um grid from (35, 32) um, 12 columns and 7 rows with
# the top row along the band, in a checkerboard of supply and ground. The
# straps come in pairs, supply 2 um below or left of each bump centre line
# and ground 2 um above or right, so that every bump lands on a strap of its
# own net on both M8 and M9. M9 pairs stand every 25 um and M8 pairs every
# 12.5 um.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set bump_x0 35.0
set bump_y0 32.0
set strap_pitch 25.0
set m8_pitch    12.5
set mesh_width 1.6
set mesh_spacing 2.4

# Offset of the first supply strap of a pair from an area's lower edge
proc mesh_offset {start centre pitch} {
  set edge [expr {$centre - 2.0}]
  return [format %.3f [expr {fmod(fmod($edge - $start, $pitch) + $pitch, $pitch)}]]
}

# ---------------------------------------------------------------- top rows and mesh
# Rails, M5 and M6 straps serve the top's own rows in the band, channels and
# margins; the slices' abstracts block M1 to M6 over each slice. The VDD mesh
# stays off the slices, whose own grids below claim M7 to M9 there.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3  -nets {VDD VSS}
# The M6 pairs stand clear of the slice rows' edges (y = 12, 152, 164 and
# 304 um), 0.94 um from the nearest. At offset 0.513 um a VDD strap ended
# 7 nm inside the north row (163.719 to 164.007 um), where the slices'
# south strip is open to routing, and the router left M6 wires 25 nm from
# it (M6.S.1 wants 32 nm): 3, 5 and 5 spacings in runs T10, T11 and T12,
# and T12's 10 DRC markers.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 2.698 -nets {VDD VSS}
# M7 straps as over the slices carry the mesh down to M6. A stack from M5
# straight to M8 left M6 landings as tall as the M8 strap (M6.W.2, at most
# 640 nm) and V6 cuts closer than 45 nm (V6.S.1-2-3), 2,940 and 42 markers
# on a fifth of T5's windows.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
  -offset [mesh_offset [expr {[$core yMin] / double($micron)}] $bump_y0 $m8_pitch] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
  -offset [mesh_offset [expr {[$core xMin] / double($micron)}] $bump_x0 $strap_pitch] -nets {VDD VSS}
# The channel between the slice rows holds the south row's clamps, capture
# flops and clock buffers. Fed only by the M5 and M6 straps from the vertical
# channels, it dropped VDD by 23% and VSS by 10% (run T5), so one pair of the
# mesh must run along it, at least 1.7 um from either row (pdngen cuts a core
# strap that comes within about 1 um of a slice).
set row_gap_lo [expr {[[[$block findInst u_slice4] getBBox] yMax] / double($micron)}]
set row_gap_hi [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($micron)}]
set channel_pair 0
for {set centre $bump_y0} {$centre < $row_gap_hi} {set centre [expr {$centre + $m8_pitch}]} {
  if {$centre - 2.0 - $mesh_width / 2 >= $row_gap_lo + 1.7 &&
      $centre + 2.0 + $mesh_width / 2 <= $row_gap_hi - 1.7} {
    set channel_pair 1
  }
}
if {!$channel_pair} {
  error "pdn.tcl: no M8 pair of the mesh falls inside the channel between the slice rows"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# Each slice gets M7 straps across its M6 supply pins and its own share of
# the mesh, VDDS and VSS, aligned with the bump grid. The M7 pairs stand
# 5.4 um apart: at 10.8 um, VDDS dropped 2.07% at a slice's centre against
# 1.8% (run T5), with the M7 over the slices 5% used by signals. Its ground straps are
# joined to the top's across the channels after the grid is built
# (pdn_join.tcl).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rns_slice"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  define_pdn_grid -name $name -macro -instances [list $name] -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0 -nets {VDDS VSS}
  add_pdn_stripe -grid $name -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
    -offset [mesh_offset [expr {[$box yMin] / double($micron)}] $bump_y0 $m8_pitch] -nets {VDDS VSS}
  add_pdn_stripe -grid $name -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
    -offset [mesh_offset [expr {[$box xMin] / double($micron)}] $bump_x0 $strap_pitch] -nets {VDDS VSS}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}
