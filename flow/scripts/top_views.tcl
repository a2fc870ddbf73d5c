# ============================================================================
# top_views.tcl : top abstract and one-corner timing view
# ============================================================================

# Usage: RNS_ROOT, RNS_ODB, RNS_SPEF, RNS_SLICE_VIEWS, RNS_VIEWS and
# RNS_CORNER (ss, tt or ff) set. One corner a session, because with several
# loaded every view gets the slow clock-to-output.
set corner  $::env(RNS_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {ss SS tt TT ff FF} $corner]

foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library/asap7sc7p5t_[format $group $flavour $tag]
  }
}
read_liberty $::env(RNS_SLICE_VIEWS)/rns_slice_$corner.lib
read_db $::env(RNS_ODB)

# The view's SDC leaves out driving cells, which write_timing_model would
# count into every arc.
set ::rns_timing_view 1
set ::clock_tree_built 1
source $::env(RNS_ROOT)/constraints/rns_top.sdc
if {[file exists $::env(RNS_SPEF)]} {
  read_spef $::env(RNS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view $::env(RNS_VIEWS)/rns_top_$corner.lib
write_timing_model -library_name rns_top_$corner -cell_name rns_top $view.model
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(RNS_VIEWS)/rns_top.lef
}

# ============================================================================
# Input constraints with the top's OCV and the input slew
# ============================================================================

# As in the slice's views, write_timing_model leaves the derates out and
# gives each input one value at zero slew, so every constraint is timed
# again and written as a table over the input slew. The port budgets hold
# reference pins, which OpenSTA can't replace, so the data delay is taken
# from the port's own arrival instead of a new input delay. Constraints of
# a path-delay exception (rst_n) keep the model's value.
set slews {0 40 80 140 220 320}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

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
  error "top_views: no setup or hold constraint in $view.model"
}

set tables {}
set kept 0
foreach slew $slews {
  set_input_transition $slew [get_ports [lsort -unique [lmap key [dict keys $constrained] {lindex $key 0}]]]
  dict for {key value} $constrained {
    lassign $key name type edge
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set path [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
      error "top_views: no $side path from $edge $name, which the model constrains"
    }
    if {[$path is_path_delay]} {
      dict lappend tables $key $value
      incr kept
      continue
    }
    set points  [get_property $path points]
    set data    [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latency [expr {[$path target_clk_delay] * 1e12}]
    set margin  [expr {[$path margin] * 1e12}]
    set timed [expr {$side eq "max" ? $data - $latency + $margin : $latency + $margin - $data}]
    if {$slew == [lindex $slews 0] && $timed < $value - 1.0} {
      error [format "top_views: %s %s %s timed at %.1f ps, below the model's %.1f ps" \
               $name $type $edge $timed $value]
    }
    dict lappend tables $key [format %.3f $timed]
  }
}
puts "top_views: [dict size $constrained] constraints timed at [llength $slews] input slews,\
  [expr {$kept / [llength $slews]}] kept from the model"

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
