# ============================================================================
# flat_timing.tcl : flat timing of the top and every slice copy
# ============================================================================

# Usage: RNS_TOP_NETLIST, RNS_SLICE_NETLIST, RNS_TOP_SPEF, RNS_SLICE_SPEF
# (one file for every copy, or eight in copy order) and RNS_OUT set, then
# sta -no_init -exit scripts/flat_timing.tcl. With RNS_SLICE_VIEWS (the
# folder of the slice's Liberty views) the copies are timed on their views
# instead, as the top's own flow and sign-off time them.

set script  [file normalize [info script]]
set root    [file dirname [file dirname $script]]
set library /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# ============================================================================
# Inputs
# ============================================================================

set copies       {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set top_netlist   [setting RNS_TOP_NETLIST]
set slice_netlist [setting RNS_SLICE_NETLIST]
set top_spef      [setting RNS_TOP_SPEF]
set slice_spefs   [setting RNS_SLICE_SPEF]
set out           [setting RNS_OUT]
set sdc           [setting RNS_SDC $root/constraints/rns_top.sdc]
set bank_lib      [setting RNS_BANK_LIB $library/fakeram_256x128.lib]
set modes         [setting RNS_MODES "func func_off shift"]
set corners       [setting RNS_CORNERS "slow typical fast"]
set views         [setting RNS_SLICE_VIEWS none]

if {[llength $slice_spefs] == 1} {
  set slice_spefs [lrepeat [llength $copies] $slice_spefs]
}
if {[llength $slice_spefs] != [llength $copies]} {
  fail "RNS_SLICE_SPEF names [llength $slice_spefs] files, expected 1 or [llength $copies]"
}

# Ideal clocks serve only a database from before the clock tree, and the
# summary says so
set clocks [setting RNS_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "RNS_CLOCKS is $clocks, expected propagated or ideal"
}

set tags {slow SS typical TT fast FF}
set view_tags {slow ss typical tt fast ff}
set liberty {}
foreach corner $corners {
  if {![dict exists $tags $corner]} {
    fail "no corner $corner (slow, fast)"
  }
  set tag [dict get $tags $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      dict lappend liberty $corner $library/asap7sc7p5t_[format $group $flavour $tag]
    }
  }
  dict lappend liberty $corner $bank_lib
  if {$views ne "none"} {
    dict lappend liberty $corner $views/rns_slice_[dict get $view_tags $corner].lib
  }
}
if {$views ne "none"} {
  set slice_netlist none
  set slice_spefs {}
}

set missing {}
foreach file [list $top_netlist $top_spef $sdc {*}$slice_spefs {*}[concat {*}[dict values $liberty]]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {$views eq "none" && ![file readable $slice_netlist]} {
  lappend missing $slice_netlist
}
if {[llength $missing]} {
  fail "missing input: [join [lsort -unique $missing] {, }]"
}
file mkdir $out

# ============================================================================
# One mode at one corner
# ============================================================================

# Loaded drivers without parasitics, by level (top or slice copy). Unloaded
# ports such as the reserved request bits carry no net and are left out. A
# top driver whose net enters a copy without parasitics is that copy's miss.
proc unannotated_drivers {} {
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set found {}
  set boundary {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net]} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    if {[regexp {^(u_slice[0-9]+)/} $name -> level]} {
      dict lappend found $level $name
      continue
    }
    set copies {}
    foreach pin $pins {
      if {[regexp {^(u_slice[0-9]+)/[^/]+$} [get_full_name $pin] -> copy]} {
        lappend copies $copy
      }
    }
    lappend boundary [list $name [lsort -unique $copies]]
  }
  foreach entry $boundary {
    lassign $entry name copies
    set level top
    foreach copy $copies {
      if {[dict exists $found $copy]} {
        set level $copy
        break
      }
    }
    dict lappend found $level $name
  }
  return $found
}

set start [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# True for a path that starts or ends at a top port
proc port_path {path} {
  return [expr {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] ||
                [llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]}]
}

proc path_line {ends} {
  if {![llength $ends]} {
    return {- - -}
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to   [get_full_name [get_property $end endpoint]]
  return [list $from $to [format %.1f [get_property $end slack]]]
}

proc run_session {mode corner} {
  global liberty top_netlist slice_netlist top_spef slice_spefs copies sdc out
  set name $mode.$corner

  define_corners $corner
  foreach file [dict get $liberty $corner] {
    read_liberty $file
  }
  if {$::views eq "none"} {
    read_verilog $slice_netlist
  }
  read_verilog $top_netlist
  link_design rns_top
  puts "$name: netlists linked, [elapsed] s"

  # Parasitics
  read_spef $top_spef
  foreach copy $copies {
    if {![llength [get_cells -quiet $copy]]} {
      fail "$name: no instance $copy in the top netlist"
    }
  }
  foreach copy $copies spef $slice_spefs {
    if {$spef ne ""} {
      read_spef -path $copy $spef
    }
  }
  puts "$name: parasitics read, [elapsed] s"
  set missed [unannotated_drivers]
  if {[dict size $missed]} {
    dict for {level pins} $missed {
      set spef [expr {$level eq "top" ? $top_spef : [lindex $slice_spefs [lsearch $copies $level]]}]
      puts "$name: $level has [llength $pins] loaded drivers without parasitics from $spef, first [lrange $pins 0 4]"
    }
    fail "$name: SPEF does not annotate [join [dict keys $missed] {, }]"
  }

  # Constraints with the built tree
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built [expr {$::clocks eq "propagated"}]
  source $sdc
  if {$::clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  puts "$name: constraints read, [elapsed] s"

  # The bank macro has a typical view only, so it keeps the 10% derate that
  # the slice's own constraints give it.
  set banks [get_lib_cells -quiet */fakeram_256x128]
  if {[llength $banks]} {
    set_timing_derate -early -cell_delay 0.90 $banks
    set_timing_derate -late  -cell_delay 1.10 $banks
  }

  # Figures. The judged figures come from the paths between registers and
  # macros. A path from or to a top port has its budget at the register
  # nearest the mean clock arrival, which the flat netlist takes over the
  # slices' registers too, so its slack here is not the specification's:
  # on C3's layout pwr_off_req to u_pwr_seq/pwr_off_ack read a hold slack
  # of -8.5 ps (shift, slow) against a reference latency of 661.3 ps, and
  # sign-off +24.0 ps against 693.8 ps on the same path. The worst port path
  # is written apart and not judged; sign-off judges the ports.
  set result [open $out/$name.result w]
  puts $result "# Generated by scripts/flat_timing.tcl"
  foreach {check side} {setup max hold min} {
    set inner {}
    set port {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      if {[port_path $path]} {
        if {$port eq ""} {
          set port $path
        }
      } elseif {$inner eq ""} {
        set inner $path
      }
    }
    if {$inner eq ""} {
      fail "$name: no $check path between registers among the 200 worst of each group"
    }
    # A path found by one query is not read after the next
    set wns [get_property $inner slack]
    set inner_line [path_line [list $inner]]
    set port_line {}
    if {$port ne ""} {
      set port_line [list port_$check [format %.2f [get_property $port slack]] - - {*}[path_line [list $port]]]
    }
    set tns 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
      if {![port_path $path]} {
        set tns [expr {$tns + [get_property $path slack]}]
        incr count
      }
    }
    puts $result [list $check [format %.2f $wns] [format %.2f $tns] $count {*}$inner_line]
    if {[llength $port_line]} {
      puts $result $port_line
    }
  }
  close $result
  puts "$name: timed, [elapsed] s"

  # Worst register-to-register path into and out of each copy. On the
  # views a path into a copy ends at its pin; in the flat netlist it runs
  # through the pin. With the slices off (func_off) the clamps leave no path
  # out of them. Paths from and to the top's ports are left out, because
  # their budgets refer to the register nearest the mean clock arrival,
  # which the flat netlist takes over the slices' registers too (run T19 at
  # FF: 500.2 ps in u_slice6 against 472.5 ps in u_reply_merge).
  set boundary [open $out/$name.boundary w]
  puts $boundary "# Generated by scripts/flat_timing.tcl: copy direction check startpoint endpoint slack"
  foreach copy $copies {
    set pins [get_pins $copy/* -filter "name != core_clk"]
    set ins  [get_pins $pins -filter "direction == input"]
    set outs [get_pins $pins -filter "direction == output"]
    foreach {check side} {setup max hold min} {
      foreach {direction through} [list into $ins out $outs] {
        set option [expr {$direction eq "into" && $::views ne "none" ? "-to" : "-through"}]
        set found {}
        foreach path [find_timing_paths $option $through -path_delay $side \
                        -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
          if {![llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] &&
              ![llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
            set found [list $path]
            break
          }
        }
        puts $boundary [list $copy $direction $check {*}[path_line $found]]
      }
    }
  }
  close $boundary
  puts "$name: boundary of every copy, [elapsed] s"

  set paths [open $out/$name.paths.txt w]
  puts $paths "# Generated by scripts/flat_timing.tcl, mode $mode, corner $corner"
  sta::with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_clock_skew
  }
  puts $paths $text
  close $paths
  puts "$name: done"
}

if {[info exists ::env(RNS_FLAT_SESSION)]} {
  run_session {*}$::env(RNS_FLAT_SESSION)
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

# Each mode and corner gets a session of its own, because the SDC's port
# budgets can't be set twice in one session, and with one corner loaded the
# clock latencies of the corners stay apart. Sessions run in parallel, each
# on one thread.
set tool [setting RNS_STA sta]
set jobs [setting RNS_JOBS 3]
set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
    file delete -force $out/$mode.$corner.result
  }
}

set running 0
set failed {}
proc launch {} {
  global queue running jobs tool script out
  while {$running < $jobs && [llength $queue]} {
    set session [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set ::env(RNS_FLAT_SESSION) $session
    set log $out/[join $session .].log
    set channel [open "|sh -c {exec $tool -no_init -exit $script > $log 2>&1}" r]
    unset ::env(RNS_FLAT_SESSION)
    fconfigure $channel -blocking 0
    fileevent $channel readable [list finish $channel $session]
    incr running
    puts "started [join $session { }]"
  }
}

proc finish {channel session} {
  global running failed queue out
  read $channel
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend failed $session
    set log $out/[join $session .].log
    puts "[join $session { }] failed, see $log:"
    if {![catch {exec grep -E "FAIL|Error" $log} lines]} {
      puts $lines
    }
    set queue {}
  }
  incr running -1
  launch
  if {$running == 0} {
    set ::sessions_done 1
  }
}

launch
vwait ::sessions_done

# ============================================================================
# Summary
# ============================================================================

puts ""
puts "FLAT TIMING SUMMARY (ps, $clocks clocks)"
puts [format "%-9s %-6s %-6s %10s %14s %9s  %s" mode corner check wns tns endpoints status]
set rows 0
set violated 0
set absent {}
set worst_lines {}
set port_lines {}
foreach mode $modes {
  foreach corner $corners {
    set file $out/$mode.$corner.result
    if {![file readable $file]} {
      lappend absent "$mode $corner"
      continue
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set checks {}
    foreach line $lines {
      if {[string match "#*" $line]} {
        continue
      }
      lassign $line check wns tns count from to slack
      if {[string match port_* $check]} {
        lappend port_lines [format "%-9s %-6s %-6s %9.2f  %s -> %s" $mode $corner [string range $check 5 end] $wns $from $to]
        continue
      }
      dict set checks $check 1
      set status MET
      if {$wns < 0} {
        set status VIOLATED
        incr violated
      }
      incr rows
      puts [format "%-9s %-6s %-6s %10.2f %14.2f %9d  %s" $mode $corner $check $wns $tns $count $status]
      lappend worst_lines [format "%-9s %-6s %-6s %9.2f  %s -> %s" $mode $corner $check $slack $from $to]
    }
    if {[dict size $checks] != 2} {
      lappend absent "$mode $corner"
    }
  }
}
puts ""
puts "Worst path of each item (slack in ps)"
puts [join $worst_lines "\n"]
puts ""
puts "Worst path from or to a top port, not judged (its budget refers to the mean"
puts "register arrival, which the flat netlist takes over the slices' registers too)"
puts [join $port_lines "\n"]
puts ""
puts "Paths: $out/MODE.CORNER.paths.txt"

if {[llength $failed] || [llength $absent]} {
  fail "sessions not run or failed: [join [lsort -unique [concat $failed $absent]] {, }]"
}
puts "FLAT TIMING DONE: $rows items, $violated VIOLATED"

# On the views the rows are compared with flat timing, not judged
if {$violated && !([info exists ::env(RNS_SLICE_VIEWS)] && $::env(RNS_SLICE_VIEWS) ne "")} {
  fail "$violated of $rows items violated"
}
exit 0
