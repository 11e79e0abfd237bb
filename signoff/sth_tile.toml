include = ["signoff/sth_tile.limits.toml", "signoff/sth_tile.common.toml"]
design = "designs/sth_tile.json"

# the routed tile; -D stage=place judges the placed one while the layout is unfinished
# Power and drop are taken from one workload a run: broadcast compare with random data by default, and the scan
# shift with -D power_mode=shift -D power_run=test=shift.
[vars]
stage = "final"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/tile/synth.v"
def = "build/tile/$stage.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_tile.shift.sdc"]

# the hub bench's run of the workload, with the tile tested where it stands as u_tile0
[power]
mode = "$power_mode"
workload = "$power_run"
