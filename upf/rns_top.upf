# ============================================================================
# rns_top.upf : power intent of the remote node server
# ============================================================================

upf_version 2.1

# ---------------------------------------------------------------- supply ports and nets
create_supply_port VDD
create_supply_port VDDS
create_supply_port VSS

create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS

connect_supply_net VDD  -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS  -ports VSS

create_supply_set SS_TOP   -function {power VDD}  -function {ground VSS}
create_supply_set SS_SLICE -function {power VDDS} -function {ground VSS}

# ---------------------------------------------------------------- power domains
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

create_power_domain PD_TOP   -include_scope    -supply {primary SS_TOP}
create_power_domain PD_SLICE -elements $slices -supply {primary SS_SLICE}

# ---------------------------------------------------------------- level shifters
# Both rails run at the same voltage.
set_level_shifter LS_SLICE -domain PD_SLICE -applies_to both -no_shift

# ---------------------------------------------------------------- isolation
# The library has no isolation cell, so every slice output already passes an
# AND2 cell written in the RTL (rns_clamp). The strategies name those cells
# with -instance so that implementation inserts no second clamp. Each slice
# has its own enable register, u_pwr_seq/iso_n[s], and so its own strategy.
for {set s 0} {$s < 8} {incr s} {
  set clamp_cells {}
  foreach pin {req_credit load_credit rep_pending rep_single rep_valid idle} {
    lappend clamp_cells [list u_clamp$s/u_$pin Y]
  }
  for {set i 0} {$i < 256} {incr i} {
    lappend clamp_cells [list u_clamp$s/g_rep_data\[$i\]/u_and Y]
  }
  for {set i 0} {$i < 16} {incr i} {
    lappend clamp_cells [list u_clamp$s/g_rep_mask\[$i\]/u_and Y]
  }

  set_isolation ISO_SLICE$s -domain PD_SLICE \
    -elements             [list u_slice$s] \
    -applies_to           outputs \
    -exclude_elements     [list u_slice$s/scan_out] \
    -isolation_supply_set SS_TOP \
    -clamp_value          0 \
    -isolation_signal     u_pwr_seq/iso_n\[$s\] \
    -isolation_sense      low \
    -location             parent \
    -instance             $clamp_cells
}

# iso_n is a scanned register, so the scan_out clamps of each slice take
# iso_n[s] | scan_en, formed by the OR2 cell inside its rns_clamp.
for {set s 0} {$s < 8} {incr s} {
  set scan_cells {}
  for {set i 0} {$i < 8} {incr i} {
    lappend scan_cells [list u_clamp$s/g_scan_out\[$i\]/u_and Y]
  }
  set_isolation ISO_SCAN$s -domain PD_SLICE \
    -elements             [list u_slice$s/scan_out] \
    -isolation_supply_set SS_TOP \
    -clamp_value          0 \
    -isolation_signal     u_clamp$s/scan_open \
    -isolation_sense      low \
    -location             parent \
    -instance             $scan_cells
}

# ---------------------------------------------------------------- power states
add_port_state VDD  -state {ON 0.70}
add_port_state VDDS -state {ON 0.70} -state {OFF off}
add_port_state VSS  -state {ON 0.00}

create_pst PST_RNS -supplies         {VDD VDDS VSS}
add_pst_state func     -pst PST_RNS -state {ON  ON  ON}
add_pst_state func_off -pst PST_RNS -state {ON  OFF ON}
