#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("removed", help="the gates that the layout ECO removed, one a line")
parser.add_argument("out", help="the frozen table of the ECO tile's sign-off")
args = parser.parse_args()

with open(args.removed) as handle:
    removed = sorted(line.strip() for line in handle if line.strip())
if not removed:
    sys.exit(f"FAIL {args.removed} lists no gate")

lines = [
    "# Written by eco/frozen_table.py from the layout ECO's list of removed gates (build/eco/tile/removed.txt);",
    "# the ECO's make rule fails when this file differs from what the script writes.",
    "#",
    "# Release 1.1's routed tile before fill is the start. Its ports, pins and outline stay, and no old cell moves.",
    "# The new registers, clock gates and leaf buffers join the clock tree, and the gates that drive nothing once the",
    "# changed registers take their new cones are removed.",
    "[frozen]",
    'start = "build/tile/eco.def"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
    'reason = "the first-fail record adds its registers, clock gates and cones, and the new cones of the read data '
    'and error registers replace their old gates, which drive nothing afterwards"',
    "except = [",
    '  "u_compare.first_*",',
    '  "u_compare.position_*",',
    '  "u_compare.u_position_gate.u_cell",',
    '  "u_compare.u_record_gate.u_cell",',
    '  "u_regs.u_first_sync.*",',
    "  # leaf buffers behind the new clock gates",
    '  "eco1_clkbuf_*",',
    "  # gates that drive nothing once the changed registers take their new cones",
]
lines += [f'  "{name}",' for name in removed]
lines += ["]"]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"frozen table: {len(removed)} removed gates")
