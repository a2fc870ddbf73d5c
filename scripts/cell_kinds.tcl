# ============================================================================
# cell_kinds.tcl : cell counts by kind after synthesis and routing
# ============================================================================

proc fail {message} {
  puts "CELL KINDS FAIL: $message"
  exit 1
}

foreach name {RNS_SYNTH_ODB RNS_ROUTED_ODB RNS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {RNS_SYNTH_ODB RNS_ROUTED_ODB} {
  if {![file readable $::env($name)]} {
    fail "missing input: $::env($name)"
  }
}

# ============================================================================
# Rules
# ============================================================================

# The first row that matches an instance gives its kind. The master column
# is matched against the LEF class and the cell name (CORE:BUFx2_ASAP7_75t_R),
# the instance column against the full instance name; an empty pattern
# matches anything. A row marked clock takes only a cell whose output drives
# a clock net.
set rules {
  macros           {^BLOCK:}                  {}                                                               any
  "tap cells"      {:TAPCELL}                 {}                                                               any
  fill             {:FILLER}                  {}                                                               any
  decap            {:DECAP}                   {}                                                               any
  "tie cells"      {:TIE(HI|LO)x}             {}                                                               any
  "clock gates"    {:ICGx}                    {}                                                               any
  registers        {:(DFF|SDF|DHL|DLL|ASYNC)} {}                                                               any
  clamps           {:AND2x}                   {^u_clamp[0-9]+/}                                                any
  logic            {:OR2x}                    {^u_clamp[0-9]+/u_scan_open$}                                    any
  logic            {^CORE:}                   {(^|/)_[0-9]+_$}                                                 any
  "delay chains"   {:BUF}                     {^clkbalance_}                                                   any
  "delay chains"   {:BUF}                     {^u_slice[0-9]+_(clk|cap)delay_[0-9]+$}                          any
  "clock tree"     {:(BUF|INV|CKINV|HB)}      {^(clkbuf|clkregion|clkfeed|clkstray|delaybuf)_}                 any
  "clock tree"     {:(BUF|INV|CKINV|HB)}      {^clkload[0-9]+$}                                                any
  "clock tree"     {:BUF}                     {^u_slice[0-9]+_capclk_}                                         any
  "clock tree"     {:(BUF|INV|CKINV|HB)}      {}                                                               clock
  "hold buffers"   {:BUF}                     {(^|/)hold[0-9]+$}                                               any
  "repair buffers" {:(BUF|INV)}               {(^|/)(place|wire|load_slew|rebuffer|split|input|output)[0-9]+$} any
  "repair buffers" {:BUF}                     {^scan_(in|out)_buffer_[0-9]+$}                                  any
  "repair buffers" {^CORE:}                   {(^|/)clone[0-9]+$}                                              any
}

# Yosys names its cells _N_, so logic is what synthesis made. Delay chains
# are the buffers of the project's own clock balance (cts_balance.tcl,
# cts_balance_top.tcl); clock tree also holds the tree builder's delaybuf_*
# and the top's own feeds, region roots and capture trees. Port buffers of
# the flow and of the scan stitch count with repair, and so do gate clones.
set cell_kinds {logic registers "clock gates" clamps "clock tree" "delay chains"
                "hold buffers" "repair buffers" "tie cells" other}
set physical_kinds {"tap cells" fill decap}

# Sign-off counts placed cells by LEF class, without macros, spacers or taps
set cell_classes {CORE CORE_TIEHIGH CORE_TIELOW}

# ============================================================================
# Count
# ============================================================================

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc count_kinds {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  set block [$chip getBlock]

  set counts [dict create]
  foreach kind [concat $::cell_kinds $::physical_kinds macros] {
    dict set counts $kind 0
  }
  set patterns [dict create]
  set synthesis_buffers 0
  set class_cells 0
  set instances 0
  foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    set class  [$master getType]
    set cell   "$class:[$master getName]"
    set name   [$inst getName]
    if {$class in $::cell_classes} {
      incr class_cells
    }

    set kind other
    foreach {rule_kind master_pattern name_pattern output} $::rules {
      if {![regexp $master_pattern $cell] || ![regexp $name_pattern $name]} {
        continue
      }
      if {$output eq "clock" && ![drives_clock $inst]} {
        continue
      }
      set kind $rule_kind
      break
    }
    dict incr counts $kind

    if {$kind eq "logic" && [string match *:BUF* $cell]} {
      incr synthesis_buffers
    }
    if {$kind eq "other"} {
      regsub -all {[0-9]+} $name # pattern
      regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} family
      dict incr patterns "$pattern $family"
    }
  }
  set design [$block getName]
  odb::dbDatabase_destroy $db
  return [dict create design $design counts $counts patterns $patterns \
            synthesis_buffers $synthesis_buffers class_cells $class_cells instances $instances]
}

# ============================================================================
# Report
# ============================================================================

# Both databases are read before the report is opened, so that a database
# that can't be read leaves no report behind
set stages {}
foreach {stage path} [list "after synthesis" $::env(RNS_SYNTH_ODB) "after routing" $::env(RNS_ROUTED_ODB)] {
  lappend stages $stage $path [count_kinds $path]
}

set report [open $::env(RNS_REPORT) w]
set failures {}

foreach {stage path result} $stages {
  set counts [dict get $result counts]

  set cells 0
  foreach kind $cell_kinds {
    incr cells [dict get $counts $kind]
  }
  set physical 0
  foreach kind $physical_kinds {
    incr physical [dict get $counts $kind]
  }
  set macros [dict get $counts macros]

  # Table
  puts $report "[dict get $result design] $stage ([file tail $path])"
  puts $report ""
  puts $report [format "%-16s %8s %8s" kind count share]
  foreach kind $cell_kinds {
    set count [dict get $counts $kind]
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    puts $report [format "%-16s %8d %7.1f%%" $kind $count $share]
  }
  puts $report [format "%-16s %8d %7.1f%%" cells $cells 100.0]
  puts $report ""
  foreach kind [concat $physical_kinds macros] {
    puts $report [format "%-16s %8d" $kind [dict get $counts $kind]]
  }
  puts $report [format "%-16s %8d" instances [dict get $result instances]]
  puts $report ""
  puts $report "Cells are the instances less tap cells, fill, decap and macros."
  puts $report [format "The LEF classes %s, which sign-off counts as placed cells, hold %d instances." \
                  [join $cell_classes ", "] [dict get $result class_cells]]
  if {[dict get $result synthesis_buffers]} {
    puts $report [format "Logic includes %d buffers from synthesis, which the floorplan removes." \
                    [dict get $result synthesis_buffers]]
  }

  # Cells that no rule took
  if {[dict get $counts other]} {
    puts $report ""
    puts $report "Other, by name pattern and cell:"
    set rows [lsort -integer -decreasing -index 1 [lmap {pattern count} [dict get $result patterns] {
      list $pattern $count
    }]]
    foreach row $rows {
      puts $report [format "  %8d  %s" [lindex $row 1] [lindex $row 0]]
    }
  }
  puts $report ""
  puts $report ""

  # Totals
  set label "[dict get $result design] $stage"
  if {$cells + $physical + $macros != [dict get $result instances]} {
    lappend failures "$label: $cells cells, $physical physical-only cells and $macros macros against [dict get $result instances] instances"
  }
  if {$cells != [dict get $result class_cells]} {
    lappend failures "$label: $cells cells by kind against [dict get $result class_cells] by LEF class"
  }
}

foreach failure $failures {
  puts $report "CELL KINDS FAIL: $failure"
}
close $report
puts [exec cat $::env(RNS_REPORT)]
if {[llength $failures]} {
  exit 1
}
