include = ["signoff/sth_hub.limits.toml", "signoff/sth_hub.common.toml", "signoff/sth_hub.bumps.toml",
           "signoff/sth_hub.$power_mode.toml"]
design = "designs/sth_hub.json"
patience = 3

# Power and drop are taken from one workload a run: broadcast compare with random data by default, and the scan
# shift with -D power_mode=shift -D power_run=test=shift. The tiles' power in each workload stands in
# signoff/sth_hub.func.toml and signoff/sth_hub.shift.toml.
[vars]
layout = "build/hub/final.def"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/hub/synth.v"
def = "$layout"
gds = "build/hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_hub.shift.sdc"]

# the tiles, placed as hardened blocks
[[macro]]
name = "sth_tile"
lef = "build/tile/views/sth_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/sth_tile_SS.lib", typical = "build/tile/views/sth_tile_TT.lib", fast = "build/tile/views/sth_tile_FF.lib" }
model = [
  "rtl/sth_clk_mux.sv",
  "rtl/sth_icg.sv",
  "rtl/sth_rst_sync.sv",
  "rtl/sth_sync.sv",
  "rtl/sth_fifo.sv",
  "rtl/sth_slot.sv",
  "rtl/sth_seq.sv",
  "rtl/sth_decomp.sv",
  "rtl/sth_compact.sv",
  "rtl/sth_compare.sv",
  "rtl/sth_tile_regs.sv",
  "rtl/sth_tile.sv",
]

[power]
mode = "$power_mode"
workload = "$power_run"
