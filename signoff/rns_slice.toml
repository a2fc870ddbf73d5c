# ============================================================================
# rns_slice.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/rns_slice.limits.toml"
design  = "designs/rns_slice.json"

[files]
synth = "build/rns_slice/results/asap7/rns_slice/base/1_2_yosys.v"
odb   = "build/rns_slice/results/asap7/rns_slice/base/6_final.odb"
gds   = "build/rns_slice/results/asap7/rns_slice/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rns_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rns_slice.sdc"]

# ---------------------------------------------------------------- ports
# The top owns 70% of the period on every boundary path, so the slice keeps
# 30% between each pin and its first or last register.
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 3

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop to a scan flop and stitches the chains by location after placement"
