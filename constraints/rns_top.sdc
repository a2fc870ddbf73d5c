# ============================================================================
# rns_top.sdc : top timing constraints, every mode
# ============================================================================

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func, func_off or
# shift. With no mode set (the flow), core_clk runs at the functional period
# and scan_en is left free, so the shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func func_off shift flow}} {
  error "rns_top.sdc: no mode $mode"
}

# A query that matches nothing stops the read
proc rns_match {args} {
  set found [{*}$args]
  if {![llength $found]} {
    error "rns_top.sdc: '$args' matches nothing"
  }
  return $found
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period 1250
if {$mode eq "shift"} {
  set clk_period 10000
}
set ring_period 10000

create_clock -name core_clk -period $clk_period  [rns_match get_ports core_clk]
create_clock -name ring_clk -period $ring_period [rns_match get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk ring_clk}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Scan enable is low in functional operation and high while shifting
if {$mode in {func func_off}} {
  set_case_analysis 0 [rns_match get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [rns_match get_ports scan_en]
}

# With the slices off, the sequencer stays in its clamped states (OFF and
# UP_HOLD) for the whole mode, so iso_n is 0 at every clamp gate. The mode
# ends when the board lowers pwr_off_req and the rail is up.
if {$mode eq "func_off"} {
  set_case_analysis 0 [rns_match get_pins u_clamp*/*/B]
  set_case_analysis 0 [rns_match get_pins u_clamp*/u_scan_open/A]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# The timing views are written with ::rns_timing_view set, without driving
# cells, because write_timing_model would count them into every arc.
set_load 5 [all_outputs]
if {![info exists ::rns_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ============================================================================
# Design rules
# ============================================================================

# The cells' own slew limit, 320 ps, on every pin of the design. The slices'
# timing views give their input pins none, so without it a net into the
# slices is not judged at their pins: in run T10 one BUFx10 drove
# load_data[33] of four slices and the far pin saw 1,356 ps.
set_max_transition 320 [current_design]

# ============================================================================
# core_clk ports
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- requests and replies
set inputs  [rns_match get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rep_ready}]
set outputs [rns_match get_ports {req0_ready req1_ready rep_valid rep_data[*] rep_mask[*]}]
set_input_delay  {*}$outside -max 560 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ---------------------------------------------------------------- tree load
set inputs  [rns_match get_ports {load_valid load_addr[*] load_data[*]}]
set outputs [rns_match get_ports load_ready]
set_input_delay  {*}$outside -max 500 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ---------------------------------------------------------------- power control
set inputs  [rns_match get_ports pwr_off_req]
set outputs [rns_match get_ports pwr_off_ack]
set_input_delay  {*}$outside -max 500 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ---------------------------------------------------------------- scan, core chains
set scan_in  500
set scan_out 625
if {$mode eq "shift"} {
  set scan_in  5000
  set scan_out 5000
}
set inputs  [rns_match get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [rns_match get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -max $scan_in  $inputs
set_input_delay  {*}$outside -min 0         $inputs
set_output_delay {*}$outside -max $scan_out $outputs
set_output_delay {*}$outside -min 0         $outputs

# In the flow's own mode scan_en is left free, so that the shift paths get
# hold repair. It changes only between shift and capture, on the 10 ns scan
# clock, so its setup is checked over the eight core_clk cycles of one shift
# period and its hold on the launching edge, as in the shift mode.
if {$mode eq "flow"} {
  set_multicycle_path 8 -setup -from [rns_match get_ports scan_en]
  set_multicycle_path 7 -hold  -from [rns_match get_ports scan_en]
}
# The crossing bound below would also hold scan_en to the ring's flops to
# one core_clk period; the repair after global routing then worked on that
# path alone (-484 ps, run T6). scan_en is a mode pin, constant in every
# sign-off mode, so in the flow's mode it has no path into ring_clk.
if {$mode eq "flow"} {
  set_false_path -from [rns_match get_ports scan_en] -to [rns_match get_clocks ring_clk]
}

# ---------------------------------------------------------------- core reset
# rst_n is asynchronous and enters the three-flop reset synchronizer, so it
# is bounded to one core_clk period and has no hold check.
set_input_delay -clock core_clk 0 [rns_match get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# ring_clk ports
# ============================================================================

set outside [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- ring and its reset
set inputs  [rns_match get_ports {ring_in ring_shift ring_update ring_rst_n scan_in[8]}]
set outputs [rns_match get_ports {ring_out scan_out[8]}]
set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# ============================================================================
# Crossings between ring_clk and core_clk
# ============================================================================

# Every path between the clocks is a crossing of the ring's transfer: the
# held transfer register into the core's capture register and the request
# readies, and the request, acknowledge and status bits into the first stage
# of their synchronizers.
# The held word is stable for two synchronizer delays before it is captured,
# so one core_clk period bounds the skew between its bits, and no hold check
# applies.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
