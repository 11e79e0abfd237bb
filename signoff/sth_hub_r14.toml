include = ["signoff/sth_hub.limits.toml", "signoff/sth_hub.common.toml", "signoff/sth_hub.bumps.toml",
           "signoff/sth_hub_r14.$power_mode.toml", "signoff/sth_hub_r14.frozen.toml"]
design = "build/r14/src/designs/sth_hub.json"
patience = 3

# Release 1.4's hub: release 1.3's final hub with the changed cones of ECO 2 (doc/plan.rst, ECO 2), and release
# 1.4's tiles. Power and drop as for the release hub; the tiles' power in each workload stands in
# signoff/sth_hub_r14.func.toml and signoff/sth_hub_r14.shift.toml.
[vars]
layout = "build/r14/hub/final.def"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/r14/hub/synth.v"
def = "$layout"
gds = "build/r14/hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_hub.shift.sdc"]

# release 1.4's tiles, placed as hardened blocks
[[macro]]
name = "sth_tile"
lef = "build/r14/tile/views/sth_tile.lef"
gds = "build/r14/tile/final.gds"
lib = { slow = "build/r14/tile/views/sth_tile_SS.lib", typical = "build/r14/tile/views/sth_tile_TT.lib", fast = "build/r14/tile/views/sth_tile_FF.lib" }
report = "build/signoff-r14-tile/report.json"
model = [
  "build/r14/src/rtl/sth_clk_mux.sv",
  "build/r14/src/rtl/sth_icg.sv",
  "build/r14/src/rtl/sth_rst_sync.sv",
  "build/r14/src/rtl/sth_sync.sv",
  "build/r14/src/rtl/sth_fifo.sv",
  "build/r14/src/rtl/sth_slot.sv",
  "build/r14/src/rtl/sth_seq.sv",
  "build/r14/src/rtl/sth_decomp.sv",
  "build/r14/src/rtl/sth_compact.sv",
  "build/r14/src/rtl/sth_compare.sv",
  "build/r14/src/rtl/sth_tile_regs.sv",
  "build/r14/src/rtl/sth_tile.sv",
]

[power]
mode = "$power_mode"
workload = "$power_run"

# the size of the change, from the hand-written patch: 2 registers and 4 gates added with the repairs of their
# paths, none removed, and the nets of the new cells and of the four moved inputs. The nets were first held to
# 100, which counted no release net that the router moves aside; the first sign-off counted 457 (run 046), as ECO
# 1 moved 543 for its cells, so the bound allows for them.
[[goal]]
figure = "cells_added"
max = 30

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
max = 600
