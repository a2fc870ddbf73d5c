# Remote node server top: the specification's limits
kind = "block"
kit  = "asap7"
cells = 32000          # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8      # the top's share of 2.4% at the hot-node workload (3% at 1.25 times it)

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "func_off"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "func_off", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name      = ["req0_*", "req1_*", "rep_*"]
modes     = ["func", "func_off"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["load_*", "pwr_*"]
modes     = ["func", "func_off"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "func_off"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_reply_beats_per_cycle"
min    = 0.98

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max    = 12

[[goal]]
figure = "die_area_um2"
max    = 210800        # 620 x 340 um: two rows of four slices, 12 um channels, the north band and margins
