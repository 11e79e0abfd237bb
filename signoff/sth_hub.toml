include = ["signoff/sth_hub.limits.toml", "signoff/sth_hub.$power_mode.toml"]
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

# port budgets in shift mode: each tile's cluster ports against its own phase, every other port against test_ph0
[[timing.port]]
name = ["strm_*", "apb_*", "clus*_head*", "clus*_tail*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the tester changes test_si within 2.5 ns after test_ph1 falls at T0, and strobes test_so at the rise of test_ph0,
# each half a phase period from the edge at which the bit changes or is taken
[[timing.port]]
name = ["test_si*", "test_so*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into four chains after the first placement, each between the last tile and its channel output"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain ends in a lockup latch, open while test_ph0 is low, which holds test_so for the tester's strobe at the next edge"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the hub registers every request in its setup phase, so the access phase needs no enable"

# resets; each tile synchronizes both in its own domains
[[crossing]]
scheme = "other"
from = ["rst_strm_n", "rst_apb_n"]
to = ["u_tile*.rst_strm_n", "u_tile*.rst_apb_n"]
reason = "each tile takes both resets raw and synchronizes them in every domain that uses them"

[[crossing]]
scheme = "reset"
from = ["rst_strm_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-stage synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["test_si"]
to = ["u_tile0.scan_in"]
modes = ["func"]
reason = "in func mode test_scan_en holds every scan flop of T0 on its D input, so the tile does not read scan_in; the port is only bounded"

[[crossing]]
scheme = "other"
from = ["rst_strm_n", "rst_apb_n"]
modes = ["shift"]
reason = "the synchronizers are bypassed in shift mode, where the resets hold still while the chains shift"

# stream and apb domains
[[crossing]]
scheme = "synchroniser"
from = ["u_hub_regs.clear_request", "u_hub_regs.clear_ack", "u_slot_table.apply_request", "u_slot_table.apply_done",
        "u_slot_table.cfg_update", "u_ingress.crc_error", "u_status_merge.fail_q", "u_status_merge.error_q",
        "u_status_merge.group_fail_held", "u_status_merge.error_any_held", "u_status_merge.pending_any_held"]
reason = "handshake requests and acknowledges, and sticky status bits, each through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_slot_table.gen_entry[*].entry_enable", "u_slot_table.gen_entry[*].entry_width",
        "u_slot_table.gen_entry[*].entry_offset", "u_slot_table.gen_entry[*].entry_group", "u_slot_table.mode"]
reason = "the table is held still while an apply is pending, and the stream domain copies it only after the synchronized apply request"

# VDD and VSS bumps alternate on a 50 um array, 10 by 3 about the die's centre, and each feeds the M9 straps of
# its net at points spread over its 16 um pad. The floorplan writes this list to build/hub/bump_sources.toml,
# and the floorplan step fails when it differs from the list here (flow/check_bumps.py).
[power]
mode = "$power_mode"
workload = "$power_run"
sources.VDD = [
  ["M9", 9.052, 9.340],
  ["M9", 9.052, 13.340],
  ["M9", 9.052, 17.340],
  ["M9", 9.052, 21.340],
  ["M9", 19.052, 9.340],
  ["M9", 19.052, 13.340],
  ["M9", 19.052, 17.340],
  ["M9", 19.052, 21.340],
  ["M9", 109.052, 9.340],
  ["M9", 109.052, 13.340],
  ["M9", 109.052, 17.340],
  ["M9", 109.052, 21.340],
  ["M9", 119.052, 9.340],
  ["M9", 119.052, 13.340],
  ["M9", 119.052, 17.340],
  ["M9", 119.052, 21.340],
  ["M9", 209.052, 9.340],
  ["M9", 209.052, 13.340],
  ["M9", 209.052, 17.340],
  ["M9", 209.052, 21.340],
  ["M9", 219.052, 9.340],
  ["M9", 219.052, 13.340],
  ["M9", 219.052, 17.340],
  ["M9", 219.052, 21.340],
  ["M9", 309.052, 9.340],
  ["M9", 309.052, 13.340],
  ["M9", 309.052, 17.340],
  ["M9", 309.052, 21.340],
  ["M9", 319.052, 9.340],
  ["M9", 319.052, 13.340],
  ["M9", 319.052, 17.340],
  ["M9", 319.052, 21.340],
  ["M9", 409.052, 9.340],
  ["M9", 409.052, 13.340],
  ["M9", 409.052, 17.340],
  ["M9", 409.052, 21.340],
  ["M9", 419.052, 9.340],
  ["M9", 419.052, 13.340],
  ["M9", 419.052, 17.340],
  ["M9", 419.052, 21.340],
  ["M9", 59.052, 59.340],
  ["M9", 59.052, 63.340],
  ["M9", 59.052, 67.340],
  ["M9", 59.052, 71.340],
  ["M9", 69.052, 59.340],
  ["M9", 69.052, 63.340],
  ["M9", 69.052, 67.340],
  ["M9", 69.052, 71.340],
  ["M9", 159.052, 59.340],
  ["M9", 159.052, 63.340],
  ["M9", 159.052, 67.340],
  ["M9", 159.052, 71.340],
  ["M9", 169.052, 59.340],
  ["M9", 169.052, 63.340],
  ["M9", 169.052, 67.340],
  ["M9", 169.052, 71.340],
  ["M9", 259.052, 59.340],
  ["M9", 259.052, 63.340],
  ["M9", 259.052, 67.340],
  ["M9", 259.052, 71.340],
  ["M9", 269.052, 59.340],
  ["M9", 269.052, 63.340],
  ["M9", 269.052, 67.340],
  ["M9", 269.052, 71.340],
  ["M9", 359.052, 59.340],
  ["M9", 359.052, 63.340],
  ["M9", 359.052, 67.340],
  ["M9", 359.052, 71.340],
  ["M9", 369.052, 59.340],
  ["M9", 369.052, 63.340],
  ["M9", 369.052, 67.340],
  ["M9", 369.052, 71.340],
  ["M9", 459.052, 59.340],
  ["M9", 459.052, 63.340],
  ["M9", 459.052, 67.340],
  ["M9", 459.052, 71.340],
  ["M9", 469.052, 59.340],
  ["M9", 469.052, 63.340],
  ["M9", 469.052, 67.340],
  ["M9", 469.052, 71.340],
  ["M9", 9.052, 109.340],
  ["M9", 9.052, 113.340],
  ["M9", 9.052, 117.340],
  ["M9", 9.052, 121.340],
  ["M9", 19.052, 109.340],
  ["M9", 19.052, 113.340],
  ["M9", 19.052, 117.340],
  ["M9", 19.052, 121.340],
  ["M9", 109.052, 109.340],
  ["M9", 109.052, 113.340],
  ["M9", 109.052, 117.340],
  ["M9", 109.052, 121.340],
  ["M9", 119.052, 109.340],
  ["M9", 119.052, 113.340],
  ["M9", 119.052, 117.340],
  ["M9", 119.052, 121.340],
  ["M9", 209.052, 109.340],
  ["M9", 209.052, 113.340],
  ["M9", 209.052, 117.340],
  ["M9", 209.052, 121.340],
  ["M9", 219.052, 109.340],
  ["M9", 219.052, 113.340],
  ["M9", 219.052, 117.340],
  ["M9", 219.052, 121.340],
  ["M9", 309.052, 109.340],
  ["M9", 309.052, 113.340],
  ["M9", 309.052, 117.340],
  ["M9", 309.052, 121.340],
  ["M9", 319.052, 109.340],
  ["M9", 319.052, 113.340],
  ["M9", 319.052, 117.340],
  ["M9", 319.052, 121.340],
  ["M9", 409.052, 109.340],
  ["M9", 409.052, 113.340],
  ["M9", 409.052, 117.340],
  ["M9", 409.052, 121.340],
  ["M9", 419.052, 109.340],
  ["M9", 419.052, 113.340],
  ["M9", 419.052, 117.340],
  ["M9", 419.052, 121.340],
]
sources.VSS = [
  ["M9", 64.052, 9.340],
  ["M9", 64.052, 13.340],
  ["M9", 64.052, 17.340],
  ["M9", 64.052, 21.340],
  ["M9", 164.052, 9.340],
  ["M9", 164.052, 13.340],
  ["M9", 164.052, 17.340],
  ["M9", 164.052, 21.340],
  ["M9", 264.052, 9.340],
  ["M9", 264.052, 13.340],
  ["M9", 264.052, 17.340],
  ["M9", 264.052, 21.340],
  ["M9", 364.052, 9.340],
  ["M9", 364.052, 13.340],
  ["M9", 364.052, 17.340],
  ["M9", 364.052, 21.340],
  ["M9", 464.052, 9.340],
  ["M9", 464.052, 13.340],
  ["M9", 464.052, 17.340],
  ["M9", 464.052, 21.340],
  ["M9", 14.052, 59.340],
  ["M9", 14.052, 63.340],
  ["M9", 14.052, 67.340],
  ["M9", 14.052, 71.340],
  ["M9", 114.052, 59.340],
  ["M9", 114.052, 63.340],
  ["M9", 114.052, 67.340],
  ["M9", 114.052, 71.340],
  ["M9", 214.052, 59.340],
  ["M9", 214.052, 63.340],
  ["M9", 214.052, 67.340],
  ["M9", 214.052, 71.340],
  ["M9", 314.052, 59.340],
  ["M9", 314.052, 63.340],
  ["M9", 314.052, 67.340],
  ["M9", 314.052, 71.340],
  ["M9", 414.052, 59.340],
  ["M9", 414.052, 63.340],
  ["M9", 414.052, 67.340],
  ["M9", 414.052, 71.340],
  ["M9", 64.052, 109.340],
  ["M9", 64.052, 113.340],
  ["M9", 64.052, 117.340],
  ["M9", 64.052, 121.340],
  ["M9", 164.052, 109.340],
  ["M9", 164.052, 113.340],
  ["M9", 164.052, 117.340],
  ["M9", 164.052, 121.340],
  ["M9", 264.052, 109.340],
  ["M9", 264.052, 113.340],
  ["M9", 264.052, 117.340],
  ["M9", 264.052, 121.340],
  ["M9", 364.052, 109.340],
  ["M9", 364.052, 113.340],
  ["M9", 364.052, 117.340],
  ["M9", 364.052, 121.340],
  ["M9", 464.052, 109.340],
  ["M9", 464.052, 113.340],
  ["M9", 464.052, 117.340],
  ["M9", 464.052, 121.340],
]
