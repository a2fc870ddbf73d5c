# ============================================================================
# rns_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/rns_top.limits.toml"
design  = "designs/rns_top.json"
patience = 4

[files]
synth = "build/rns_top/results/asap7/rns_top/base/1_2_yosys.v"
odb   = "build/rns_top/results/asap7/rns_top/base/6_final.odb"
gds   = "build/rns_top/results/asap7/rns_top/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rns_top.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/rns_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rns_top.sdc"]

# ---------------------------------------------------------------- ports
# Drivers and loads of every port; scan ports take the board's 500 ps in and
# 625 ps out in the functional modes, and 5 ns in shift like the ring.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "func_off"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["req0_*", "req1_*", "rep_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["load_*", "pwr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["scan_*", "ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "rns_slice"
lef   = "build/rns_slice/views/rns_slice.lef"
gds   = "build/rns_slice/results/asap7/rns_slice/base/6_final.gds"
lib   = { slow = "build/rns_slice/views/rns_slice_ss.lib", typical = "build/rns_slice/views/rns_slice_tt.lib", fast = "build/rns_slice/views/rns_slice_ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop to a scan flop and stitches the chains by location after placement"
