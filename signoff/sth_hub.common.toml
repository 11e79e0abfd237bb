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

