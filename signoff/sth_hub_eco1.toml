include = ["signoff/sth_hub.limits.toml", "signoff/sth_hub.common.toml", "signoff/sth_hub.bumps.toml",
           "signoff/sth_hub_eco1.$power_mode.toml"]
design = "build/eco/src/designs/sth_hub.json"
patience = 3

# The hub of ECO 1: release 1.1's routed hub as it stands, with the tiles of the layout ECO. Power and drop as for
# the release hub; the tiles' power in each workload stands in signoff/sth_hub_eco1.func.toml and
# signoff/sth_hub_eco1.shift.toml.
[vars]
layout = "build/eco/hub/final.def"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/hub/synth.v"
def = "$layout"
gds = "build/eco/hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sth_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sth_hub.shift.sdc"]

# the tiles of the layout ECO, placed as hardened blocks
[[macro]]
name = "sth_tile"
lef = "build/eco/tile/views/sth_tile.lef"
gds = "build/eco/tile/final.gds"
lib = { slow = "build/eco/tile/views/sth_tile_SS.lib", typical = "build/eco/tile/views/sth_tile_TT.lib", fast = "build/eco/tile/views/sth_tile_FF.lib" }
report = "build/signoff-eco-tile/report.json"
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

# The hub keeps release 1.1's netlist, placement and routing, since the tile's pins and outline do not change.
# The start is the release's routed hub before fill, since the sign-off takes no start that equals the final
# layout, so the comparison covers the release's own fill step as well.
[frozen]
start = "build/hub/eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the hub keeps its routed database, and only the tiles' views and GDS are those of the ECO"
