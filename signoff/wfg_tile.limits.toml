# arauca-wfg sample tile, hardened partition (four copies at the top)
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# radar sample clock, 137.5 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at RTL freeze: 589.92 x 589.68 um, core sized at 58% utilization, with 1% for closure
[[goal]]
figure = "die_area_um2"
max = 351000
