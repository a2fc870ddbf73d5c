# ============================================================================
# final_route_eco.tcl : slew, setup and hold repair on the routed wires
# ============================================================================

# The repair after global routing works on estimated wires. The routed
# top then had 126 to 159 pins over the 320 ps slew limit (runs T10, T11)
# and lost up to 37 ps of hold (T7) where global route had met both. This
# stage reads the routed database with its extracted parasitics, repairs
# slew, setup and hold on them, legalises the new cells and routes again.
# In this OpenROAD build a detailed route started from a saved database
# routes every net once more from the global route's guides (a trial on
# T11's routed database: 9,759 violations after the first iteration, as
# in a first route), so the stage costs one detailed route; a second
# detailed route in one session crashed (checkConnectivity, segmentation
# fault), so there is one round. The trial on T11's routed database (six
# threads, slew margin 10%): the repair took 30 s (122 buffers on 196
# nets, one resize for setup, 7 hold buffers), the new detailed route 29
# minutes and ended with 11 violations (T11's own route: 13, of the same
# classes at the same places); extracted again and read at both corners
# in the functional mode, setup went from -3.8 to +5.7 ps, hold from +3.2
# to +5.4 ps, and the pins over the cells' slew limits from 126 (T11's
# sign-off) to 21. The slew margin here is therefore 20%.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(RNS_FLOW)/scripts/final_path_fixes.tcl

# The repair keeps a parasitics source of its own, which read_spef does
# not set: in run T13 it worked on wire-load models (EST-0027), so the
# nets that it buffered or resized had no wires at all. It thought setup
# met at +6.7 ps, and after the new route setup was -64.2 ps, 29 ps worse
# than before the repair. Placement estimates are made first, so that the
# repair estimates the wires of the nets that it changes; the extracted
# parasitics then replace them on every net. read_spef -corner stops with
# a segmentation fault here; one read serves both corners, as in the
# flow's final report.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(RNS_SDC)
set_propagated_clock [all_clocks]
# The cells' own slew limit on every pin, the slices' inputs included
# (route_margins.tcl)
set_max_transition 320 [current_design]
set_dont_use $::env(DONT_USE_CELLS)

# Run T12 (margins 5 ps and 20%): the repair took setup from -52.8 to
# +5.2 ps (42 resizes) and the new detailed route moved it by 16 ps, to
# -11.1 ps on one endpoint at sign-off, with 7 pins over the slew limit
# (worst 444 ps at SS). Run T13 (margins 20 ps and 30%): 310 buffers on
# 306 nets, many of them weak buffers on the load broadcast to the slices
# (the worst path after the new route: two BUFx2 inserted by this repair,
# 0.17 ns of slew), and setup -64.2 ps. The setup margin stays 20 ps; the
# slew margin is 20% again.
set setup_margin 20
set hold_margin  5
set slew_margin  20

proc eco_status {when} {
  sta::with_output_to_variable slews {
    report_check_types -max_slew -violators
  }
  set over [regexp -all -line {\(VIOLATED\)$} $slews]
  puts [format "final_route_eco: %s: setup %.1f ps, hold %.1f ps, %d slew violations" $when \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $over]
}
set start [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}
eco_status "routed"

# ---------------------------------------------------------------- repair
# The global route of the database is loaded for an incremental route of
# the nets that the repair changes. On estimated wires, a setup repair with
# buffering stopped with GRT-0703 (no segment at a pin position) when it
# took back a buffer that it had just inserted: the router merged the
# routes of the buffer's two nets, and the new net had none (trial on
# T13's routed database). A full global route after the repair instead
# gave guides that left a pin unvisited on 43 nets, and the detailed route
# stopped at its connectivity check (DRT-0206, same trial). The setup
# repair here
# therefore only sizes cells and swaps their threshold voltage; buffers
# come from the slew repair and the hold repair, which take none back.
#
# The global router's layer range comes back first. The range lives in the
# database, and the route stage set it to the detailed router's M2 to M7
# before it routed (detail_route_layers.tcl); with M7 as its top layer the
# global router counts M7 over the slices as blocked (fastroute.tcl). In
# run T15 the incremental route here therefore moved nets that crossed the
# north slice row on M7 into the channels and margins on M3 and M5: the
# guides of u_reply_merge/net11640 went from 144 um of M7 to M2 to M5, and
# those of net10918 from 144 um of M7 to 147 um of M5; 22 of the 218 nets
# that cross the north row ran no M7 after the new route, and 11 pins were
# over the slew limit at sign-off (worst 692.8 ps on a 140 um M3 run in the
# channel at x = 164 um, 9.3 kohm). fastroute.tcl sets the global range
# (M2 to M8, M8 at no capacity) and the adjustments again;
# detail_route_layers.tcl sets the detailed router's range before it runs.
source $::env(FASTROUTE_TCL)
set grt_block [ord::get_db_block]
puts "final_route_eco: global route layers [[[ord::get_db_tech] findRoutingLayer [$grt_block getMinRoutingLayer]] getName] to [[[ord::get_db_tech] findRoutingLayer [$grt_block getMaxRoutingLayer]] getName]"
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# Registers beside the loads of their long buffer chains, scan-open gates
# beside their ANDs and repeaters on the long port nets
# (final_path_fixes.tcl, fixes 4, 1 and 2); the changed nets are then
# estimated and every other net keeps its extracted parasitics. The
# registers are found from the timing of the routed wires, so they come
# first.
set changed [rns_registers_beside_loads $setup_margin 100]
set changed [lsort -unique [concat $changed [rns_clamp_gates_beside_ands 20]]]
if {[llength $changed]} {
  set kept_spef $::env(OBJECTS_DIR)/6_0_route_eco_kept.spef
  rns_spef_without $::env(RESULTS_DIR)/6_final.spef $kept_spef $changed
  estimate_parasitics -placement
  read_spef $kept_spef
}
rns_port_repeaters 100
eco_status "gates moved, port repeaters"

repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
puts "final_route_eco: repair_design done at [elapsed] s"

# Stronger drivers for the slice input pins over 120 ps of slew
# (final_slice_inputs.tcl)
source $::env(RNS_FLOW)/scripts/final_slice_inputs.tcl
rns_slice_input_drivers 120

# Paths into the slices are repaired against RNS_ROUTE_ECO_SLICE_MARGIN
# (backend.mk; 60 ps since run T17) more than the SDC's
# 30 ps of setup uncertainty, here only. The slice's timing views carry
# neither the 5% on-chip variation of its own clock tree and input paths
# nor the input slew's effect on its input hold buffers, so flat timing
# across both levels found up to 57 ps less slack than the view-based
# timing on the same paths (run T15: flat setup -44.9 ps from
# u_load_route/head_q[47] into u_slice3's load entries, where sign-off's
# view-based setup met every path; on the trial below, -47.3 ps flat
# against +9.7 ps at u_slice3/load_data[38] by the view). Trial on T15's
# final netlist with its SPEF: the driver swaps above and this repair
# (172 cells resized or given another threshold voltage) took flat setup
# from -44.9 to +14.8 ps. A clock pin's uncertainty replaces the clock's,
# and sets only the checks that the slices capture.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == rns_slice" *] \
                        -filter "name == core_clk"]
if {[llength $slice_clock_pins] != 8} {
  error "final_route_eco: [llength $slice_clock_pins] slice clock pins, 8 expected"
}
if {![info exists ::env(RNS_ROUTE_ECO_SLICE_MARGIN)] || ![string is double -strict $::env(RNS_ROUTE_ECO_SLICE_MARGIN)]} {
  error "final_route_eco: RNS_ROUTE_ECO_SLICE_MARGIN (ps, backend.mk) is not set"
}
set_clock_uncertainty -setup [expr {30 + $::env(RNS_ROUTE_ECO_SLICE_MARGIN)}] $slice_clock_pins
puts "final_route_eco: checks that the slices capture repaired with $::env(RNS_ROUTE_ECO_SLICE_MARGIN) ps more setup uncertainty"
# Gate cloning and pin swaps would reconnect the don't-touch nets from the
# slice pins to their clamps (see backend.mk)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -sequence sizeup,vt_swap -verbose
eco_status "setup repaired"
# Repeaters on the long wires of the paths within 60 ps of setup (fix 3),
# and the sizing once more. The estimates run short of the routed wires on
# such paths: in run C4 the repair estimated u_slice3/load_valid above
# +20 ps and the new route gave -42 ps.
if {[rns_split_long_wires 60 40]} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -sequence sizeup,vt_swap -verbose
}
unset_clock_uncertainty -setup $slice_clock_pins
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
puts "final_route_eco: timing repair done at [elapsed] s"
eco_status "repaired, estimated wires on changed nets"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_route -end_incremental
puts "final_route_eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added by the repair"

# ---------------------------------------------------------------- route
source $::env(RNS_FLOW)/scripts/detail_route_layers.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_route_eco_drc.rpt]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
}
detailed_route {*}$route_args
puts "final_route_eco: detailed route done at [elapsed] s"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# The flow's 6_1_fill.sdc stays as it was
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
