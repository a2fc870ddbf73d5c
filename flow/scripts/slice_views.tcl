# ============================================================================
# slice_views.tcl : slice abstract and one-corner timing view
# ============================================================================

# Usage: RNS_ROOT, RNS_ODB, RNS_VIEWS and RNS_CORNER (ss, tt or ff) set,
# and RNS_SPEF for a routed slice. One corner a session, because with several
# loaded every view gets the slow clock-to-output.
set corner  $::env(RNS_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {ss SS tt TT ff FF} $corner]
set view    $::env(RNS_VIEWS)/rns_slice_$corner.lib

foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library/asap7sc7p5t_[format $group $flavour $tag]
  }
}
read_liberty $library/fakeram_256x128.lib
read_db $::env(RNS_ODB)

# The view's SDC leaves out driving cells, which write_timing_model would
# count into every arc. A routed slice publishes its tree's latency in every
# arc, so its clock is propagated; a placed one has an ideal clock.
set ::rns_timing_view 1
set routed [expr {[info exists ::env(RNS_SPEF)] && $::env(RNS_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
  source $::env(RNS_ROOT)/constraints/rns_slice.sdc
  read_spef $::env(RNS_SPEF)
  report_parasitic_annotation
  set_propagated_clock [all_clocks]
} else {
  source $::env(RNS_ROOT)/constraints/rns_slice.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rns_slice_$corner -cell_name rns_slice $view.model
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(RNS_VIEWS)/rns_slice.lef
}

# A placed slice has no tree and estimated wires, and its view serves only
# the top's early checks, so it keeps the model's constraints
if {!$routed} {
  file rename -force $view.model $view
  exit 0
}

# ============================================================================
# Input constraints with the slice's OCV and the input slew
# ============================================================================

# write_timing_model leaves the SDC's timing derates out and gives every
# input one setup and one hold value at zero input slew. Run T15 timed the
# top 57 ps kinder on these than flat timing: at SS the derate is worth
# about 22 ps on an input path and 120 ps of input slew about 33 ps more
# through the hold buffers behind the pins. Each constraint is therefore
# timed again here with the derates in force and written as a table over
# the input slew. The clock pin's latency is the view's own arc, so the
# uncertainty is left to the top.
set slews {0 40 80 140 220 320}
set inputs [get_ports -quiet [all_inputs] -filter "name != core_clk"]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock core_clk $inputs

# Constrained pins and their model values
set handle [open $view.model]
set model [read $handle]
close $handle
set constrained {}
set pin ""
set type ""
foreach line [split $model "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {timing_type : (setup_rising|hold_rising);} $line -> type]} {
    continue
  }
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set current "$pin $type $edge"
    continue
  }
  if {[info exists current] && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
    dict set constrained $current $value
    unset current
  }
}
if {![dict size $constrained]} {
  error "slice_views: no setup or hold constraint in $view.model"
}

# Timed constraints, relative to the clock pin: the data arrival less the
# capturing clock's latency and the register's own setup or hold time. A
# multicycle path keeps its model value's meaning this way.
set tables {}
foreach slew $slews {
  set_input_transition $slew $inputs
  dict for {key value} $constrained {
    lassign $key name type edge
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set path [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
      error "slice_views: no $side path from $edge $name, which the model constrains"
    }
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set latency [expr {[$path target_clk_delay] * 1e12}]
    set margin  [expr {[$path margin] * 1e12}]
    set timed [expr {$side eq "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
    if {$slew == [lindex $slews 0] && $timed < $value - 1.0} {
      error [format "slice_views: %s %s %s timed at %.1f ps, below the model's %.1f ps" \
               $name $type $edge $timed $value]
    }
    dict lappend tables $key [format %.3f $timed]
  }
}
puts "slice_views: [dict size $constrained] constraints timed at [llength $slews] input slews"

# ============================================================================
# View
# ============================================================================

set template "  lu_table_template(rns_input_slew) \{\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $slews {, }]\");\n  \}\n"
set output {}
set pin ""
set type ""
set skip 0
foreach line [split $model "\n"] {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    append output $template
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (setup_rising|hold_rising);} $line -> type
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set values [dict get $tables "$pin $type $edge"]
    append output "$indent${edge}_constraint(rns_input_slew) \{\n"
    append output "$indent  index_1(\"[join $slews {, }]\");\n"
    append output "$indent  values(\"[join $values {, }]\");\n"
    set skip 1
    continue
  }
  if {$skip} {
    if {[regexp {^\s*\}} $line]} {
      append output "$line\n"
      set skip 0
    }
    continue
  }
  append output "$line\n"
}
set handle [open $view w]
puts -nonewline $handle [string trimright $output "\n"]
puts $handle ""
close $handle
file delete $view.model
