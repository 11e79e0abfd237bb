# port budgets of the partition follow the implementation and stand in signoff/sth_tile.toml
kind = "block"
kit = "asap7"

# planned size: twice the tile's estimate of 24,000 placed cells
cells = 48000

[timing]

# functional clocks
[[timing.clock]]
name = ["clk_strm"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["clk_shift", "clus*_shift_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 10.0

# scan shift: every register of the tile shifts on its one 100 MHz test phase
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# frozen outline: the core holds the synthesized cells, scan flops counted, at 52%
# in 2:1 (120.96 x 60.48 um), with 1.08 um core spacing (die 123.12 x 62.64 um)
[[goal]]
figure = "die_area_um2"
max = 7713.0

# 3% at 1.25 times the workload power is 2.4% at the workload power,
# shared as 0.6% inside the tile and 1.8% in the top's grid
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"
