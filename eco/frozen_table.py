#!/usr/bin/env python3
import argparse
import sys

# what each layout ECO starts from, keeps and lets change, beside the gates that it removed
ECOS = {
    "eco1": {
        "removed": "build/eco/tile/removed.txt",
        "about": [
            "Release 1.1's routed tile before fill is the start. Its ports, pins and outline stay, and no old cell moves.",
            "The new registers, clock gates and leaf buffers join the clock tree, and the gates that drive nothing once the",
            "changed registers take their new cones are removed.",
        ],
        "start": "build/tile/eco.def",
        "reason": "the first-fail record adds its registers, clock gates and cones, and the new cones of the read data "
                  "and error registers replace their old gates, which drive nothing afterwards",
        "except": [
            '  "u_compare.first_*",',
            '  "u_compare.position_*",',
            '  "u_compare.u_position_gate.u_cell",',
            '  "u_compare.u_record_gate.u_cell",',
            '  "u_regs.u_first_sync.*",',
            "  # leaf buffers behind the new clock gates",
            '  "eco1_clkbuf_*",',
        ],
    },
    "eco2-tile": {
        "removed": "build/r14/tile/removed.txt",
        "about": [
            "Release 1.3's final tile without fill is the start. Its ports, pins and outline stay, and no old cell moves.",
            "The record's reset synchronizer joins the clk_apb tree, and the gates that drive nothing once the changed",
            "registers take their new cones are removed.",
        ],
        "start": "build/r14/tile/start.def",
        "reason": "ECO 2 adds the record's reset synchronizer and the new cones of the drop count and the apb slave, "
                  "whose old gates drive nothing afterwards",
        "except": [
            '  "u_record_reset_sync.*",',
        ],
    },
    "eco2-hub": {
        "removed": "build/r14/hub/removed.txt",
        "about": [
            "Release 1.3's final hub without fill is the start. Its ports, pins, outline and tiles stay, and no old cell",
            "moves or goes. The access sequence's two new registers join the clk_apb tree and the chains.",
        ],
        "start": "build/r14/hub/start.def",
        "reason": "ECO 2 adds two registers and four gates to the access sequence and moves four inputs of its gates "
                  "onto them",
        "except": [
            '  "u_hub_regs.awake*",',
            '  "u_hub_regs.live_q*",',
        ],
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("removed", help="the gates that the layout ECO removed, one a line")
parser.add_argument("out", help="the frozen table of the ECO level's sign-off")
parser.add_argument("--eco", choices=sorted(ECOS), default="eco1")
args = parser.parse_args()
eco = ECOS[args.eco]

with open(args.removed) as handle:
    removed = sorted(line.strip() for line in handle if line.strip())
if not removed and args.eco == "eco1":
    sys.exit(f"FAIL {args.removed} lists no gate")

lines = [
    f"# Written by eco/frozen_table.py from the layout ECO's list of removed gates ({eco['removed']});",
    "# the ECO's make rule fails when this file differs from what the script writes.",
    "#",
]
lines += [f"# {line}" for line in eco["about"]]
lines += [
    "[frozen]",
    f'start = "{eco["start"]}"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
    f'reason = "{eco["reason"]}"',
    "except = [",
]
lines += eco["except"]
if removed:
    lines += ["  # gates that drive nothing once the changed registers take their new cones"]
    lines += [f'  "{name}",' for name in removed]
lines += ["]"]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"frozen table: {len(removed)} removed gates")
