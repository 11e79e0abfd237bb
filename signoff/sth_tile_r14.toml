include = ["signoff/sth_tile.limits.toml", "signoff/sth_tile.common.toml", "signoff/sth_tile.record.toml",
           "signoff/sth_tile_r14.frozen.toml"]
design = "build/r14/src/designs/sth_tile.json"

# Release 1.4's tile: release 1.3's final tile with the changed cones of ECO 2 (doc/plan.rst, ECO 2), made by the
# layout ECO from the RTL with both patches in build/r14/src. Power and drop as for the release tile.
[vars]
stage = "final"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/r14/tile/synth.v"
def = "build/r14/tile/$stage.def"
gds = "build/r14/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_tile.shift.sdc"]

[power]
mode = "$power_mode"
workload = "$power_run"

# the size of the change, from the cones before the layout ECO: 2 reset synchronizer stages, 43 changed registers,
# 752 gates of their cones and of 32 outputs with the repairs, about as many old gates of the read select, the
# drop count and the read data outputs that drive nothing afterwards, threshold swaps of the near misses, and the
# nets of all of them
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 3000
