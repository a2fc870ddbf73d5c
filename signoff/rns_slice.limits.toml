# Remote node server slice: the specification's limits
kind = "block"
kit  = "asap7"
cells = 48000          # twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.6      # the slice's share of 2.4% at the hot-node workload (3% at 1.25 times it)

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 0.7   # 3 mW per bank in all: its Liberty view gives 2.3 mW at 800 MHz

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max    = 19600         # 140 x 140 um, the outline at the specification's 56% utilization, fixed at RTL freeze
