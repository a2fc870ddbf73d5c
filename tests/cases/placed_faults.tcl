# ============================================================================
# placed_faults.tcl : check_placed must reject planted faults
# ============================================================================

# Usage: FLOW_HOME, RNS_ODB, RNS_SDC and RNS_FLOW set. Reads the placed slice,
# plants one fault of each kind the check guards, and expects each to be named.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $library/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $library/fakeram_256x128.lib
read_db $::env(RNS_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- planted faults
# A bank left unfixed and overlapping its neighbour, a bank supply pin cut
# from its net, and an output left without a delay. The flow runs the same
# check on every clean placement, so only the faults are read here.
set bank [$block findInst u_bank1/u_ram]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
set micron [$block getDbUnitsPerMicron]
$bank setLocation [expr {$x - 35 * $micron + 1}] $y

foreach iterm [$bank getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}

set constraints [open $::env(RNS_SDC)]
set text [read $constraints]
close $constraints
set changed [open /tmp/placed_faults_[pid].sdc w]
puts $changed [string map {"get_ports idle\]" "get_ports req_credit\]"} $text]
close $changed
set ::env(RNS_SDC) /tmp/placed_faults_[pid].sdc

# ---------------------------------------------------------------- expected verdicts
set failed [catch {source $::env(RNS_FLOW)/scripts/check_placed.tcl} message]
file delete /tmp/placed_faults_[pid].sdc
set found [join $::check_placed_failures \n]
set missed {}
foreach expected {"macro: u_bank1/u_ram is PLACED" "overlaps" "supply: u_bank1/u_ram"
                  "check_setup"} {
  if {[string first $expected $found] < 0} {
    lappend missed $expected
  }
}
if {!$failed || [llength $missed]} {
  error "placed_faults: check_placed missed: $missed"
}
puts "placed_faults: check_placed rejects every planted fault"
