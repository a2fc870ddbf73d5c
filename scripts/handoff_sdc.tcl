# ============================================================================
# handoff_sdc.tcl : one mode's constraints as read on the final layout
# ============================================================================

# All three corners are loaded, so that each port budget's reference pin is
# the register nearest the mean clock arrival at every corner at once.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners ss tt ff

foreach corner {ss tt ff} {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $library/asap7sc7p5t_[format $group $flavour $tag]
    }
  }
  if {$::env(RNS_DESIGN) eq "rns_top"} {
    read_liberty -corner $corner $::env(RNS_SLICE_VIEWS)/rns_slice_$corner.lib
  } else {
    read_liberty -corner $corner $library/fakeram_256x128.lib
  }
}

read_db $::env(RNS_ODB)
read_spef $::env(RNS_SPEF)

set ::clock_tree_built 1
source $::env(RNS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(RNS_OUT)
