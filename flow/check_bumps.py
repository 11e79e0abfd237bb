#!/usr/bin/env python3
import argparse
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    table = data.get("power", data).get("sources")
    if not table or set(table) != {"VDD", "VSS"}:
        sys.exit(f"FAIL {path}: no VDD and VSS source lists")
    return {net: [(layer, round(x, 3), round(y, 3)) for layer, x, y in points] for net, points in table.items()}


parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="bump_sources.toml written by the floorplan")
parser.add_argument("config", help="sign-off configuration of the hub")
args = parser.parse_args()

built = sources(args.floorplan)
committed = sources(args.config)
failed = False
for net in ("VDD", "VSS"):
    missing = sorted(set(built[net]) - set(committed[net]))
    extra = sorted(set(committed[net]) - set(built[net]))
    if missing or extra or len(built[net]) != len(committed[net]):
        failed = True
        print(f"FAIL bump sources of {net}: {len(built[net])} from the floorplan, {len(committed[net])} in {args.config}, "
              f"{len(missing)} missing there, {len(extra)} not in the floorplan")
    else:
        print(f"PASS bump sources of {net}: {len(built[net])} points as in {args.config}")
if failed:
    print(f"copy the lists of {args.floorplan} into {args.config}")
    sys.exit(1)
