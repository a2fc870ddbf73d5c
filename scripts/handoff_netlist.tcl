# ============================================================================
# handoff_netlist.tcl : final netlists with and without supply pins
# ============================================================================

read_db $::env(RNS_ODB)

# Fillers, taps and decaps have no signal pin, and the flow leaves them out
# of its own netlist too
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(RNS_NETLIST)
write_verilog -remove_cells $physical -include_pwr_gnd $::env(RNS_PG_NETLIST)
