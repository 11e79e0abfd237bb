include = ["signoff/sth_tile.limits.toml", "signoff/sth_tile.common.toml", "signoff/sth_tile.record.toml",
           "signoff/sth_tile_eco1.frozen.toml"]
design = "build/eco/src/designs/sth_tile.json"

# The tile of ECO 1 (the first-fail record), made by the layout ECO on release 1.1's routed tile from the patched
# RTL in build/eco/src. Power and drop as for the release tile.
[vars]
stage = "final"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/eco/tile/synth.v"
def = "build/eco/tile/$stage.def"
gds = "build/eco/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_tile.shift.sdc"]

[power]
mode = "$power_mode"
workload = "$power_run"

# the size of the change, estimated from the RTL before the layout ECO: about 100 flops, 2 clock gates, 600 gates
# of new cones with their repairs, 300 old gates of the read select that drive nothing afterwards, and the nets
# of all of them
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
