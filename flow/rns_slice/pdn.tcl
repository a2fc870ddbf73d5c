# ============================================================================
# pdn.tcl : slice power grid, rails to M6 supply pins
# ============================================================================

# The slice keeps the platform's net names; the top joins VDD to its
# switched rail.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard cells
# M5 pairs every 2.7 um take about 14% of the M5 tracks and M6 pairs every
# 6.48 um about 12% of the M6 tracks. At 5.4 um, two BUFx24 clock buffers on
# one rail at a row end beside a bank dropped 0.69% (run S10): the rail was
# fed from a strap 3.4 um away.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- banks
# The banks' supply stripes run on M4 across the macro; the core grid's M5
# straps pass over them and drop vias onto each stripe.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
