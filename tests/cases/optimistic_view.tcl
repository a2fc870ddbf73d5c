# ============================================================================
# optimistic_view.tcl : slice views with every setup value 50 ps low
# ============================================================================

# Usage: tclsh tests/cases/optimistic_view.tcl VIEW_FOLDER OUT_FOLDER
lassign $argv source target
file mkdir $target
foreach corner {ss tt ff} {
  set handle [open $source/rns_slice_$corner.lib]
  set text [read $handle]
  close $handle
  set output {}
  set type ""
  set changed 0
  foreach line [split $text "\n"] {
    regexp {timing_type : (\w+);} $line -> type
    if {$type eq "setup_rising" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] {format %.3f [expr {[string trim $value] - 50.0}]}] {, }]
      set line "$head$numbers$tail"
      incr changed
    }
    append output "$line\n"
  }
  if {!$changed} {
    puts "optimistic_view: no setup value in rns_slice_$corner.lib"
    exit 1
  }
  set handle [open $target/rns_slice_$corner.lib w]
  puts -nonewline $handle $output
  close $handle
}
