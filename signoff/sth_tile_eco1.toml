include = ["signoff/sth_tile.limits.toml", "signoff/sth_tile.common.toml", "signoff/sth_tile_eco1.frozen.toml"]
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

# the record
[[crossing]]
scheme = "synchroniser"
from = ["u_compare.first_held"]
reason = "the record's held flag reaches the apb domain through a two-stage synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_compare.first_at", "u_compare.first_miss"]
to = ["u_regs.read_data"]
reason = "the read data register takes the record only through a read select that the synchronized held flag enables; the fields change only when a record is taken, a whole clk_apb cycle before the flag can show it, or at a clear while the apb slave waits for that clear"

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
