include = ["signoff/sth_hub.limits.toml", "signoff/sth_hub.common.toml", "signoff/sth_hub.bumps.toml",
           "signoff/sth_hub_r13.$power_mode.toml"]
design = "build/eco/src/designs/sth_hub.json"
patience = 3

# Release 1.3's hub: release 1.2's routed hub with spare clusters and decap added by the base ECO (doc/plan.rst,
# Spare cells and decap), and release 1.3's tiles. Power and drop as for the release hub; the tiles' power in each
# workload stands in signoff/sth_hub_r13.func.toml and signoff/sth_hub_r13.shift.toml.
[vars]
layout = "build/r13/hub/final.def"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/hub/synth.v"
def = "$layout"
gds = "build/r13/hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_hub.shift.sdc"]

# release 1.3's tiles, placed as hardened blocks
[[macro]]
name = "sth_tile"
lef = "build/r13/tile/views/sth_tile.lef"
gds = "build/r13/tile/final.gds"
lib = { slow = "build/r13/tile/views/sth_tile_SS.lib", typical = "build/r13/tile/views/sth_tile_TT.lib", fast = "build/r13/tile/views/sth_tile_FF.lib" }
report = "build/signoff-r13-tile/report.json"
model = [
  "build/eco/src/rtl/sth_clk_mux.sv",
  "build/eco/src/rtl/sth_icg.sv",
  "build/eco/src/rtl/sth_rst_sync.sv",
  "build/eco/src/rtl/sth_sync.sv",
  "build/eco/src/rtl/sth_fifo.sv",
  "build/eco/src/rtl/sth_slot.sv",
  "build/eco/src/rtl/sth_seq.sv",
  "build/eco/src/rtl/sth_decomp.sv",
  "build/eco/src/rtl/sth_compact.sv",
  "build/eco/src/rtl/sth_compare.sv",
  "build/eco/src/rtl/sth_tile_regs.sv",
  "build/eco/src/rtl/sth_tile.sv",
]

[power]
mode = "$power_mode"
workload = "$power_run"

# The start is release 1.2's routed hub before fill, which is release 1.1's. No cell or tile moves, goes or
# changes; the spare clusters and their ties are new cells beside them, off the clock trees and the chains. Decap
# and filler are fill.
[frozen]
start = "build/hub/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 1.3 adds spare clusters, their tie cells and decap to release 1.2's hub and changes nothing else"
except = ["spare_*"]

# the size of the change, from the plan: 12 clusters of 18 cells, 24 tie nets, and nets that the router moves
# aside for them
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
