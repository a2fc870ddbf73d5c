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

# ---------------------------------------------------------------- top rows and mesh
# Rails and M5 straps serve the top's own rows in the band, channels and
# margins; the slices' abstracts block M1 to M6 over each slice. The M5
# straps climb straight to the M8/M9 mesh, which follows the 50 um bump grid.
# M6 straps are left out: between the slices pdngen finds no room to join
# them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 5.0 -nets {VDD VDDS VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 5.0 -nets {VDD VDDS VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# M7 straps cross each slice's M6 supply pins and climb to the mesh
define_pdn_grid -name slices -macro -cells rns_slice -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDDS VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
