kind = "block"
kit = "asap7"

# planned size: twice the top's own estimate of 12,000 placed cells
cells = 24000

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

# scan shift: a 400 MHz test clock divided into four 100 MHz phases
[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 2.5

[[timing.clock]]
name = ["test_ph*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# stream port: 650 ps outside, one retiming stage from the die edge
[[timing.port]]
name = ["strm_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# cluster chain ports, against the forwarded shift clock
[[timing.port]]
name = ["clus*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drivers and loads in every mode
[[timing.port]]
name = ["clk_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clus*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# broadcast compare: one cluster shift per four stream cycles at every tile
[[goal]]
figure = "bench_cycles_per_shift"
max = 4.0

# unicast with k = 4 bits a word for every tile: one shift per 32 cycles
[[goal]]
figure = "bench_unicast_cycles_per_shift"
max = 32.0

# frozen outline: two rows of four tiles, the spine and side channels, the west
# column and the chain port bands (die 519.106 x 141.43 um)
[[goal]]
figure = "die_area_um2"
max = 73418.0

# 3% at 1.25 times the workload power is 2.4% at the workload power,
# shared as 0.6% inside a tile and 1.8% in the top's grid
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"
