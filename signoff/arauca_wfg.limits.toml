# arauca-wfg instance: top level with four sample tiles and seven SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# radar sample clock, 137.5 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

# APB, 50 MHz, asynchronous to clk_core
[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# array sync bus, abutted neighbour on each side
[[timing.port]]
name = "sync_in_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "sync_out_*"
modes = ["func"]
output_ns = [0.0, 2.6]

# sample streams to the element serializers
[[timing.port]]
name = "smp*"
modes = ["func"]
output_ns = [0.0, 3.3]

# loopback samples
[[timing.port]]
name = "lb_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# APB, timed to clk_apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# sustained pulse train: one sample per tile per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# start-time match to each element's first sample
[[goal]]
figure = "bench_start_latency_cycles"
max = 22

# sync bus west to east
[[goal]]
figure = "bench_sync_passthrough_cycles"
max = 3

# outline at RTL freeze: 2,872.80 x 1,149.12 um, 2.5:1, from the tile row at 58% tile
# utilization and the bands above it, with 1% for closure
[[goal]]
figure = "die_area_um2"
max = 3335000
