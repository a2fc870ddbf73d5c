# ============================================================================
# view_compare.tcl : slice views against flat timing
# ============================================================================

# Usage: tclsh scripts/view_compare.tcl FLAT_FOLDER VIEW_FOLDER [TOLERANCE_PS]

proc fail {message} {
  puts "VIEW COMPARE FAIL: $message"
  exit 1
}

lassign $argv flat_dir view_dir tolerance
if {$tolerance eq ""} {
  set tolerance 5.0
}
if {$flat_dir eq "" || $view_dir eq ""} {
  fail "usage: view_compare.tcl FLAT_FOLDER VIEW_FOLDER \[TOLERANCE_PS\]"
}

proc load_boundary {file} {
  set handle [open $file]
  set rows {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 6 || !([string is double -strict [lindex $line 5]] || [lindex $line 5] eq "-")} {
      fail "$file: unreadable line: $line"
    }
    lassign $line copy direction check from to slack
    dict set rows "$copy $direction $check" [list $slack $from $to]
  }
  close $handle
  return $rows
}

# ============================================================================
# Pairs
# ============================================================================

set sessions {}
foreach mode {func func_off shift} {
  foreach corner {slow typical fast} {
    lappend sessions $mode.$corner
  }
}

set rows 0
set optimistic 0
set worst_lines {}
set report {}
foreach session $sessions {
  set flat_file $flat_dir/$session.boundary
  set view_file $view_dir/$session.boundary
  foreach file [list $flat_file $view_file] {
    if {![file readable $file]} {
      fail "missing input: $file"
    }
  }
  set flat  [load_boundary $flat_file]
  set views [load_boundary $view_file]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $views]]} {
    fail "$session: the flat and view results name different copies or checks"
  }
  if {[dict size $flat] != 32} {
    fail "$session: [dict size $flat] rows, expected 32 (8 copies, into and out, setup and hold)"
  }
  set worst ""
  dict for {key flat_row} $flat {
    lassign $key copy direction check
    lassign $flat_row flat_slack flat_from flat_to
    lassign [dict get $views $key] view_slack view_from view_to
    if {$flat_slack eq "-" || $view_slack eq "-"} {
      if {$flat_slack ne $view_slack} {
        fail "$session: $copy $direction $check has a path in one analysis only (flat $flat_slack, views $view_slack)"
      }
      lappend report [format "%-9s %-8s %-8s %-4s %-5s %9s %9s %8s  %-11s" \
        {*}[split $session .] $copy $direction $check - - - "no path"]
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    set status [expr {$difference > $tolerance ? "OPTIMISTIC" : ($difference > 0 ? "within" : "pessimistic")}]
    if {$status eq "OPTIMISTIC"} {
      incr optimistic
    }
    incr rows
    lappend report [format "%-9s %-8s %-8s %-4s %-5s %9.1f %9.1f %8.1f  %-11s %s -> %s" \
      {*}[split $session .] $copy $direction $check \
      $flat_slack $view_slack $difference $status $flat_from $flat_to]
    if {$worst eq "" || $difference > [lindex $worst 0]} {
      set worst [list $difference $copy $direction $check]
    }
  }
  if {$worst ne ""} {
    lappend worst_lines [format "%-16s worst %+7.1f ps (%s %s %s)" $session {*}$worst]
  }
}

puts "VIEW COMPARE (ps; difference = view slack - flat slack, allowed up to $tolerance)"
puts [format "%-9s %-8s %-8s %-4s %-5s %9s %9s %8s  %-11s %s" mode corner copy dir check flat view diff status "flat path"]
puts [join $report "\n"]
puts ""
puts [join $worst_lines "\n"]
puts ""
if {$optimistic} {
  puts "VIEW COMPARE VIOLATED: $optimistic of $rows rows optimistic by more than $tolerance ps"
  exit 1
}
puts "VIEW COMPARE MET: $rows rows, none optimistic by more than $tolerance ps"
exit 0
