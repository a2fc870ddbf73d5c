# ============================================================================
# scan_swap.tcl : replace every flip-flop by a scan flip-flop
# ============================================================================

# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under its own
# name with the same flavour. SE goes to scan_en; SI stays open until the
# chains are stitched after global placement.
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell] && ![regexp {^DFFHQNx[123]_} $cell]} {
    error "scan_swap.tcl: [$inst getName] is a $cell, which has no scan replacement"
  }
  if {[regexp {^DFFHQNx[123]_} $cell]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  set master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
}

puts "scan_swap: [llength $flops] flops replaced by SDFHx1."
