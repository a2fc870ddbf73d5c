# ============================================================================
# rns_slice.sdc : slice timing constraints, every mode
# ============================================================================

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. With no
# mode set (the flow), core_clk runs at the functional period and scan_en is
# left free, so the shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rns_slice.sdc: no mode $mode"
}

# A query that matches nothing stops the read
proc rns_match {args} {
  set found [{*}$args]
  if {![llength $found]} {
    error "rns_slice.sdc: '$args' matches nothing"
  }
  return $found
}

# ============================================================================
# core_clk
# ============================================================================

set clk_period 1250
if {$mode eq "shift"} {
  set clk_period 10000
}

create_clock -name core_clk -period $clk_period [rns_match get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank macro has a typical view only, so it gets 10%
set_timing_derate -early -cell_delay 0.90 [rns_match get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [rns_match get_lib_cells */fakeram_256x128]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is low in functional operation and high while shifting
if {$mode eq "func"} {
  set_case_analysis 0 [rns_match get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [rns_match get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Each slice output drives one clamp gate of the top across a channel. The
# timing views are written with ::rns_timing_view set, without driving cells,
# because write_timing_model would count them into every arc.
set_load 3 [all_outputs]
if {![info exists ::rns_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ============================================================================
# Port budgets
# ============================================================================

# The top owns 70% of the period on every boundary path, so the slice keeps
# the rest between its pins and its first and last registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget  [expr {0.7 * $clk_period}]

# ---------------------------------------------------------------- requests
set inputs  [rns_match get_ports {req_valid req_data[*]}]
set outputs [rns_match get_ports req_credit]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs

# ---------------------------------------------------------------- tree load
set inputs  [rns_match get_ports {load_valid load_index[*] load_data[*]}]
set outputs [rns_match get_ports load_credit]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs

# ---------------------------------------------------------------- replies
set inputs  [rns_match get_ports rep_grant]
set outputs [rns_match get_ports {rep_pending rep_single rep_valid rep_data[*] rep_mask[*]}]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs

# ---------------------------------------------------------------- control
set inputs  [rns_match get_ports {rst cfg_chip[*] cfg_slice[*]}]
set outputs [rns_match get_ports idle]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs

# ---------------------------------------------------------------- scan
set inputs  [rns_match get_ports {scan_en scan_in[*]}]
set outputs [rns_match get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs

# scan_en is constant in func and switches only in shift, whose period is
# eight functional periods. The flow times it as in shift, so the repair
# does not build its tree to 8,000 flops for the functional period.
if {$mode eq "flow"} {
  set shift_period [expr {8 * $clk_period}]
  set enable [rns_match get_ports scan_en]
  set_input_delay {*}$outside -max [expr {0.7 * $shift_period}] $enable
  set_multicycle_path -setup 8 -from $enable
  set_multicycle_path -hold  7 -from $enable
}
