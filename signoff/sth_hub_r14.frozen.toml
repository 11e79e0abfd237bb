# Written by eco/frozen_table.py from the layout ECO's list of removed gates (build/r14/hub/removed.txt);
# the ECO's make rule fails when this file differs from what the script writes.
#
# Release 1.3's final hub without fill is the start. Its ports, pins, outline and tiles stay, and no old cell
# moves or goes. The access sequence's two new registers join the clk_apb tree and the chains.
[frozen]
start = "build/r14/hub/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 adds two registers and four gates to the access sequence and moves four inputs of its gates onto them"
except = [
  "u_hub_regs.awake*",
  "u_hub_regs.live_q*",
]
