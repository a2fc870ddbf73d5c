# ============================================================================
# rns_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/rns_top.limits.toml"
design  = "designs/rns_top.json"
patience = 4

# The flow's results; -D results=FOLDER judges a copy of them (a layout
# kept while the flow goes on in build/)
[vars]
results = "build/rns_top/results/asap7/rns_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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

# ---------------------------------------------------------------- crossings
# The three asynchronous crossings of the specification, section 8 Clocking
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage"]
reason = "rst_n enters through the three-flop rns_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.xfer_req_q", "u_ring.core_ack_q"]
reason = "request and acknowledge of the four-phase ring-to-core handshake, each through an rns_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pwr_seq.slices_up", "u_req_route.foreign_seen", "u_ring.serving"]
reason = "the three status bits back to the ring, each a level through rns_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.xfer_data_q"]
to     = ["u_ring.chip_id", "u_ring.serve_enable", "u_req_route.ready_q", "u_load_route.load_ready", "u_load_route.open_q"]
reason = "handshake data, held from before the request toggles until it is acknowledged; the core copies it on the synchronised request, and the request readies and the load window read it on that edge as the copy's next value"

# ---------------------------------------------------------------- structure
# The interface specification ignores bits 63 to 28 of a request word
[[allow]]
what   = "unread_input"
names  = [
          "req0_data[28]", "req0_data[29]", "req0_data[30]", "req0_data[31]", "req0_data[32]", "req0_data[33]", "req0_data[34]", "req0_data[35]", "req0_data[36]",
          "req0_data[37]", "req0_data[38]", "req0_data[39]", "req0_data[40]", "req0_data[41]", "req0_data[42]", "req0_data[43]", "req0_data[44]", "req0_data[45]",
          "req0_data[46]", "req0_data[47]", "req0_data[48]", "req0_data[49]", "req0_data[50]", "req0_data[51]", "req0_data[52]", "req0_data[53]", "req0_data[54]",
          "req0_data[55]", "req0_data[56]", "req0_data[57]", "req0_data[58]", "req0_data[59]", "req0_data[60]", "req0_data[61]", "req0_data[62]", "req0_data[63]",
          "req1_data[28]", "req1_data[29]", "req1_data[30]", "req1_data[31]", "req1_data[32]", "req1_data[33]", "req1_data[34]", "req1_data[35]", "req1_data[36]",
          "req1_data[37]", "req1_data[38]", "req1_data[39]", "req1_data[40]", "req1_data[41]", "req1_data[42]", "req1_data[43]", "req1_data[44]", "req1_data[45]",
          "req1_data[46]", "req1_data[47]", "req1_data[48]", "req1_data[49]", "req1_data[50]", "req1_data[51]", "req1_data[52]", "req1_data[53]", "req1_data[54]",
          "req1_data[55]", "req1_data[56]", "req1_data[57]", "req1_data[58]", "req1_data[59]", "req1_data[60]", "req1_data[61]", "req1_data[62]", "req1_data[63]",
]
reason = "request bits 63 to 28 are reserved and ignored (interface specification, request word)"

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

# ---------------------------------------------------------------- power
# The specification's bump plan: one bump every 50 um from (35, 32) um,
# VDDS at each slice's corners and centre and VSS between, VDD and VSS
# alternating in the north band; each bump is fed at five points of its own
# M9 strap under the pad. Generated by flow/scripts/bump_sources.tcl from
# T19's final top (40 VDDS, 38 VSS, 6 VDD).
[power]
sources.VDD = [
  ["M9", 33.0, 326.0], ["M9", 33.0, 329.0], ["M9", 33.0, 332.0], ["M9", 33.0, 335.0], ["M9", 33.0, 338.0],
  ["M9", 133.0, 326.0], ["M9", 133.0, 329.0], ["M9", 133.0, 332.0], ["M9", 133.0, 335.0], ["M9", 133.0, 338.0],
  ["M9", 233.0, 326.0], ["M9", 233.0, 329.0], ["M9", 233.0, 332.0], ["M9", 233.0, 335.0], ["M9", 233.0, 338.0],
  ["M9", 333.0, 326.0], ["M9", 333.0, 329.0], ["M9", 333.0, 332.0], ["M9", 333.0, 335.0], ["M9", 333.0, 338.0],
  ["M9", 433.0, 326.0], ["M9", 433.0, 329.0], ["M9", 433.0, 332.0], ["M9", 433.0, 335.0], ["M9", 433.0, 338.0],
  ["M9", 533.0, 326.0], ["M9", 533.0, 329.0], ["M9", 533.0, 332.0], ["M9", 533.0, 335.0], ["M9", 533.0, 338.0],
]
sources.VDDS = [
  ["M9", 33.0, 26.0], ["M9", 33.0, 29.0], ["M9", 33.0, 32.0], ["M9", 33.0, 35.0], ["M9", 33.0, 38.0],
  ["M9", 33.0, 126.0], ["M9", 33.0, 129.0], ["M9", 33.0, 132.0], ["M9", 33.0, 135.0], ["M9", 33.0, 138.0],
  ["M9", 33.0, 176.0], ["M9", 33.0, 179.0], ["M9", 33.0, 182.0], ["M9", 33.0, 185.0], ["M9", 33.0, 188.0],
  ["M9", 33.0, 276.0], ["M9", 33.0, 279.0], ["M9", 33.0, 282.0], ["M9", 33.0, 285.0], ["M9", 33.0, 288.0],
  ["M9", 83.0, 76.0], ["M9", 83.0, 79.0], ["M9", 83.0, 82.0], ["M9", 83.0, 85.0], ["M9", 83.0, 88.0],
  ["M9", 83.0, 226.0], ["M9", 83.0, 229.0], ["M9", 83.0, 232.0], ["M9", 83.0, 235.0], ["M9", 83.0, 238.0],
  ["M9", 133.0, 26.0], ["M9", 133.0, 29.0], ["M9", 133.0, 32.0], ["M9", 133.0, 35.0], ["M9", 133.0, 38.0],
  ["M9", 133.0, 126.0], ["M9", 133.0, 129.0], ["M9", 133.0, 132.0], ["M9", 133.0, 135.0], ["M9", 133.0, 138.0],
  ["M9", 133.0, 176.0], ["M9", 133.0, 179.0], ["M9", 133.0, 182.0], ["M9", 133.0, 185.0], ["M9", 133.0, 188.0],
  ["M9", 133.0, 276.0], ["M9", 133.0, 279.0], ["M9", 133.0, 282.0], ["M9", 133.0, 285.0], ["M9", 133.0, 288.0],
  ["M9", 183.0, 26.0], ["M9", 183.0, 29.0], ["M9", 183.0, 32.0], ["M9", 183.0, 35.0], ["M9", 183.0, 38.0],
  ["M9", 183.0, 126.0], ["M9", 183.0, 129.0], ["M9", 183.0, 132.0], ["M9", 183.0, 135.0], ["M9", 183.0, 138.0],
  ["M9", 183.0, 176.0], ["M9", 183.0, 179.0], ["M9", 183.0, 182.0], ["M9", 183.0, 185.0], ["M9", 183.0, 188.0],
  ["M9", 183.0, 276.0], ["M9", 183.0, 279.0], ["M9", 183.0, 282.0], ["M9", 183.0, 285.0], ["M9", 183.0, 288.0],
  ["M9", 233.0, 76.0], ["M9", 233.0, 79.0], ["M9", 233.0, 82.0], ["M9", 233.0, 85.0], ["M9", 233.0, 88.0],
  ["M9", 233.0, 226.0], ["M9", 233.0, 229.0], ["M9", 233.0, 232.0], ["M9", 233.0, 235.0], ["M9", 233.0, 238.0],
  ["M9", 283.0, 26.0], ["M9", 283.0, 29.0], ["M9", 283.0, 32.0], ["M9", 283.0, 35.0], ["M9", 283.0, 38.0],
  ["M9", 283.0, 126.0], ["M9", 283.0, 129.0], ["M9", 283.0, 132.0], ["M9", 283.0, 135.0], ["M9", 283.0, 138.0],
  ["M9", 283.0, 176.0], ["M9", 283.0, 179.0], ["M9", 283.0, 182.0], ["M9", 283.0, 185.0], ["M9", 283.0, 188.0],
  ["M9", 283.0, 276.0], ["M9", 283.0, 279.0], ["M9", 283.0, 282.0], ["M9", 283.0, 285.0], ["M9", 283.0, 288.0],
  ["M9", 333.0, 26.0], ["M9", 333.0, 29.0], ["M9", 333.0, 32.0], ["M9", 333.0, 35.0], ["M9", 333.0, 38.0],
  ["M9", 333.0, 126.0], ["M9", 333.0, 129.0], ["M9", 333.0, 132.0], ["M9", 333.0, 135.0], ["M9", 333.0, 138.0],
  ["M9", 333.0, 176.0], ["M9", 333.0, 179.0], ["M9", 333.0, 182.0], ["M9", 333.0, 185.0], ["M9", 333.0, 188.0],
  ["M9", 333.0, 276.0], ["M9", 333.0, 279.0], ["M9", 333.0, 282.0], ["M9", 333.0, 285.0], ["M9", 333.0, 288.0],
  ["M9", 383.0, 76.0], ["M9", 383.0, 79.0], ["M9", 383.0, 82.0], ["M9", 383.0, 85.0], ["M9", 383.0, 88.0],
  ["M9", 383.0, 226.0], ["M9", 383.0, 229.0], ["M9", 383.0, 232.0], ["M9", 383.0, 235.0], ["M9", 383.0, 238.0],
  ["M9", 433.0, 26.0], ["M9", 433.0, 29.0], ["M9", 433.0, 32.0], ["M9", 433.0, 35.0], ["M9", 433.0, 38.0],
  ["M9", 433.0, 126.0], ["M9", 433.0, 129.0], ["M9", 433.0, 132.0], ["M9", 433.0, 135.0], ["M9", 433.0, 138.0],
  ["M9", 433.0, 176.0], ["M9", 433.0, 179.0], ["M9", 433.0, 182.0], ["M9", 433.0, 185.0], ["M9", 433.0, 188.0],
  ["M9", 433.0, 276.0], ["M9", 433.0, 279.0], ["M9", 433.0, 282.0], ["M9", 433.0, 285.0], ["M9", 433.0, 288.0],
  ["M9", 483.0, 26.0], ["M9", 483.0, 29.0], ["M9", 483.0, 32.0], ["M9", 483.0, 35.0], ["M9", 483.0, 38.0],
  ["M9", 483.0, 126.0], ["M9", 483.0, 129.0], ["M9", 483.0, 132.0], ["M9", 483.0, 135.0], ["M9", 483.0, 138.0],
  ["M9", 483.0, 176.0], ["M9", 483.0, 179.0], ["M9", 483.0, 182.0], ["M9", 483.0, 185.0], ["M9", 483.0, 188.0],
  ["M9", 483.0, 276.0], ["M9", 483.0, 279.0], ["M9", 483.0, 282.0], ["M9", 483.0, 285.0], ["M9", 483.0, 288.0],
  ["M9", 533.0, 76.0], ["M9", 533.0, 79.0], ["M9", 533.0, 82.0], ["M9", 533.0, 85.0], ["M9", 533.0, 88.0],
  ["M9", 533.0, 226.0], ["M9", 533.0, 229.0], ["M9", 533.0, 232.0], ["M9", 533.0, 235.0], ["M9", 533.0, 238.0],
  ["M9", 583.0, 26.0], ["M9", 583.0, 29.0], ["M9", 583.0, 32.0], ["M9", 583.0, 35.0], ["M9", 583.0, 38.0],
  ["M9", 583.0, 126.0], ["M9", 583.0, 129.0], ["M9", 583.0, 132.0], ["M9", 583.0, 135.0], ["M9", 583.0, 138.0],
  ["M9", 583.0, 176.0], ["M9", 583.0, 179.0], ["M9", 583.0, 182.0], ["M9", 583.0, 185.0], ["M9", 583.0, 188.0],
  ["M9", 583.0, 276.0], ["M9", 583.0, 279.0], ["M9", 583.0, 282.0], ["M9", 583.0, 285.0], ["M9", 583.0, 288.0],
]
sources.VSS = [
  ["M9", 37.0, 76.0], ["M9", 37.0, 79.0], ["M9", 37.0, 82.0], ["M9", 37.0, 85.0], ["M9", 37.0, 88.0],
  ["M9", 37.0, 226.0], ["M9", 37.0, 229.0], ["M9", 37.0, 232.0], ["M9", 37.0, 235.0], ["M9", 37.0, 238.0],
  ["M9", 87.0, 26.0], ["M9", 87.0, 29.0], ["M9", 87.0, 32.0], ["M9", 87.0, 35.0], ["M9", 87.0, 38.0],
  ["M9", 87.0, 126.0], ["M9", 87.0, 129.0], ["M9", 87.0, 132.0], ["M9", 87.0, 135.0], ["M9", 87.0, 138.0],
  ["M9", 87.0, 176.0], ["M9", 87.0, 179.0], ["M9", 87.0, 182.0], ["M9", 87.0, 185.0], ["M9", 87.0, 188.0],
  ["M9", 87.0, 276.0], ["M9", 87.0, 279.0], ["M9", 87.0, 282.0], ["M9", 87.0, 285.0], ["M9", 87.0, 288.0],
  ["M9", 87.0, 326.0], ["M9", 87.0, 329.0], ["M9", 87.0, 332.0], ["M9", 87.0, 335.0], ["M9", 87.0, 338.0],
  ["M9", 137.0, 76.0], ["M9", 137.0, 79.0], ["M9", 137.0, 82.0], ["M9", 137.0, 85.0], ["M9", 137.0, 88.0],
  ["M9", 137.0, 226.0], ["M9", 137.0, 229.0], ["M9", 137.0, 232.0], ["M9", 137.0, 235.0], ["M9", 137.0, 238.0],
  ["M9", 187.0, 76.0], ["M9", 187.0, 79.0], ["M9", 187.0, 82.0], ["M9", 187.0, 85.0], ["M9", 187.0, 88.0],
  ["M9", 187.0, 226.0], ["M9", 187.0, 229.0], ["M9", 187.0, 232.0], ["M9", 187.0, 235.0], ["M9", 187.0, 238.0],
  ["M9", 187.0, 326.0], ["M9", 187.0, 329.0], ["M9", 187.0, 332.0], ["M9", 187.0, 335.0], ["M9", 187.0, 338.0],
  ["M9", 237.0, 26.0], ["M9", 237.0, 29.0], ["M9", 237.0, 32.0], ["M9", 237.0, 35.0], ["M9", 237.0, 38.0],
  ["M9", 237.0, 126.0], ["M9", 237.0, 129.0], ["M9", 237.0, 132.0], ["M9", 237.0, 135.0], ["M9", 237.0, 138.0],
  ["M9", 237.0, 176.0], ["M9", 237.0, 179.0], ["M9", 237.0, 182.0], ["M9", 237.0, 185.0], ["M9", 237.0, 188.0],
  ["M9", 237.0, 276.0], ["M9", 237.0, 279.0], ["M9", 237.0, 282.0], ["M9", 237.0, 285.0], ["M9", 237.0, 288.0],
  ["M9", 287.0, 76.0], ["M9", 287.0, 79.0], ["M9", 287.0, 82.0], ["M9", 287.0, 85.0], ["M9", 287.0, 88.0],
  ["M9", 287.0, 226.0], ["M9", 287.0, 229.0], ["M9", 287.0, 232.0], ["M9", 287.0, 235.0], ["M9", 287.0, 238.0],
  ["M9", 287.0, 326.0], ["M9", 287.0, 329.0], ["M9", 287.0, 332.0], ["M9", 287.0, 335.0], ["M9", 287.0, 338.0],
  ["M9", 337.0, 76.0], ["M9", 337.0, 79.0], ["M9", 337.0, 82.0], ["M9", 337.0, 85.0], ["M9", 337.0, 88.0],
  ["M9", 337.0, 226.0], ["M9", 337.0, 229.0], ["M9", 337.0, 232.0], ["M9", 337.0, 235.0], ["M9", 337.0, 238.0],
  ["M9", 387.0, 26.0], ["M9", 387.0, 29.0], ["M9", 387.0, 32.0], ["M9", 387.0, 35.0], ["M9", 387.0, 38.0],
  ["M9", 387.0, 126.0], ["M9", 387.0, 129.0], ["M9", 387.0, 132.0], ["M9", 387.0, 135.0], ["M9", 387.0, 138.0],
  ["M9", 387.0, 176.0], ["M9", 387.0, 179.0], ["M9", 387.0, 182.0], ["M9", 387.0, 185.0], ["M9", 387.0, 188.0],
  ["M9", 387.0, 276.0], ["M9", 387.0, 279.0], ["M9", 387.0, 282.0], ["M9", 387.0, 285.0], ["M9", 387.0, 288.0],
  ["M9", 387.0, 326.0], ["M9", 387.0, 329.0], ["M9", 387.0, 332.0], ["M9", 387.0, 335.0], ["M9", 387.0, 338.0],
  ["M9", 437.0, 76.0], ["M9", 437.0, 79.0], ["M9", 437.0, 82.0], ["M9", 437.0, 85.0], ["M9", 437.0, 88.0],
  ["M9", 437.0, 226.0], ["M9", 437.0, 229.0], ["M9", 437.0, 232.0], ["M9", 437.0, 235.0], ["M9", 437.0, 238.0],
  ["M9", 487.0, 76.0], ["M9", 487.0, 79.0], ["M9", 487.0, 82.0], ["M9", 487.0, 85.0], ["M9", 487.0, 88.0],
  ["M9", 487.0, 226.0], ["M9", 487.0, 229.0], ["M9", 487.0, 232.0], ["M9", 487.0, 235.0], ["M9", 487.0, 238.0],
  ["M9", 487.0, 326.0], ["M9", 487.0, 329.0], ["M9", 487.0, 332.0], ["M9", 487.0, 335.0], ["M9", 487.0, 338.0],
  ["M9", 537.0, 26.0], ["M9", 537.0, 29.0], ["M9", 537.0, 32.0], ["M9", 537.0, 35.0], ["M9", 537.0, 38.0],
  ["M9", 537.0, 126.0], ["M9", 537.0, 129.0], ["M9", 537.0, 132.0], ["M9", 537.0, 135.0], ["M9", 537.0, 138.0],
  ["M9", 537.0, 176.0], ["M9", 537.0, 179.0], ["M9", 537.0, 182.0], ["M9", 537.0, 185.0], ["M9", 537.0, 188.0],
  ["M9", 537.0, 276.0], ["M9", 537.0, 279.0], ["M9", 537.0, 282.0], ["M9", 537.0, 285.0], ["M9", 537.0, 288.0],
  ["M9", 587.0, 76.0], ["M9", 587.0, 79.0], ["M9", 587.0, 82.0], ["M9", 587.0, 85.0], ["M9", 587.0, 88.0],
  ["M9", 587.0, 226.0], ["M9", 587.0, 229.0], ["M9", 587.0, 232.0], ["M9", 587.0, 235.0], ["M9", 587.0, 238.0],
  ["M9", 587.0, 326.0], ["M9", 587.0, 329.0], ["M9", 587.0, 332.0], ["M9", 587.0, 335.0], ["M9", 587.0, 338.0],
]
