include = ["signoff/sth_tile.limits.toml", "signoff/sth_tile.common.toml", "signoff/sth_tile.record.toml"]
design = "build/eco/src/designs/sth_tile.json"

# Release 1.3's tile: release 1.2's final tile (the tile of ECO 1, with its threshold swaps) with spare clusters
# and decap added by the base ECO (doc/plan.rst, Spare cells and decap). Its function is ECO 1's, from the patched
# RTL in build/eco/src. Power and drop as for the release tile.
[vars]
stage = "final"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/eco/tile/synth.v"
def = "build/r13/tile/$stage.def"
gds = "build/r13/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_tile.shift.sdc"]

[power]
mode = "$power_mode"
workload = "$power_run"

# The start is release 1.2's final tile with its fill taken out, as the base ECO writes it before any change. No
# release cell moves or goes, and only the last step's threshold swaps change any; the spare clusters and their ties
# are new cells beside them, off the clock trees and the chains. Decap and filler are fill.
[frozen]
start = "build/r13/tile/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 1.3 adds spare clusters, their tie cells and decap to release 1.2's tile and changes nothing else"
except = ["spare_*"]

# the size of the change, from the plan: 18 clusters of 18 cells, 36 tie nets, threshold swaps of the near misses, and
# nets that the router moves aside for them
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 300
