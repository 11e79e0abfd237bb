# the hub divides clk_shift from clk_strm, so the two keep a fixed phase
related_clocks = [["clk_shift", "clk_strm"]]

# tile port budgets: delay outside the tile
[[timing.port]]
name = ["strm_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["cfg_*", "shift_slot", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["clus_head*", "clus_tail*", "clus_scan_en", "clus_capture"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# in shift mode the read OR bus gate sits between apb_psel and apb_prdata, so the two budgets leave it 1 ns
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# the lockup latches launch scan_out at the falling edge, and the next tile samples 7.5 ns later
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# in shift mode every other data port meets registers of the hub or the cluster on other phases
[[timing.port]]
name = ["strm_*", "cfg_*", "shift_slot", "sts_*", "clus_head*", "clus_tail*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads as at the hub's ports
[[timing.port]]
name = ["clk_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clus*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, open while its phase is low, for the crossing into the next phase"

# apb
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every tile register is a word, so the register map decodes the offset from bit 2 up"

# apb and stream
[[crossing]]
scheme = "synchroniser"
from = ["u_compare.causes", "u_compare.fail", "u_compare.sts_error", "u_compare.sts_fail", "u_seq.sts_pending",
        "u_slot.loaded", "u_regs.clear_request", "u_regs.request_held"]
reason = "stream status and the fail vector reach the apb domain through a two-stage synchronizer for each bit, and the clear request and its acknowledge are levels of a handshake, each through its own synchronizer"

[[crossing]]
scheme = "static"
from = ["u_regs.pattern_setting", "u_regs.capture_setting", "u_regs.gen_mask[*].setting"]
to = ["u_regs.pattern", "u_regs.capture", "u_regs.chain_mask"]
reason = "the working copies load the settings only at an APPLY header while apply is pending, and writes of the settings are refused from the APPLY write until every tile has loaded"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_strm_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-stage synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_strm_n", "rst_apb_n"]
modes = ["shift"]
reason = "the synchronizers are bypassed in shift mode, where the resets hold still while the chains shift"
