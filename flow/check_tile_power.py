#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def measured(path):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("verdict") not in ("PASS", "PARTIAL"):
        sys.exit(f"FAIL {path}: verdict {report.get('verdict')}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        sys.exit(f"FAIL {path}: the power check did not pass")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL {path}: no power_mw figure")
    return round(value, 3)


def committed(path, macro):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    value = data.get("power", {}).get("macro_mw", {}).get(macro)
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL {path}: no power.macro_mw.{macro}")
    return round(value, 3)


parser = argparse.ArgumentParser()
parser.add_argument("--macro", default="sth_tile")
parser.add_argument("pairs", nargs="+", help="REPORT.json=CONFIG.toml, one for each workload")
args = parser.parse_args()

failed = False
for pair in args.pairs:
    report, _, config = pair.partition("=")
    if not config:
        sys.exit(f"FAIL argument {pair}: expected REPORT.json=CONFIG.toml")
    tile = measured(report)
    hub = committed(config, args.macro)
    if tile != hub:
        failed = True
        print(f"FAIL {config}: {args.macro} at {hub} mW, its sign-off report {report} gives {tile} mW")
    else:
        print(f"PASS {config}: {args.macro} at {hub} mW as in {report}")
if failed:
    print("copy the reports' power_mw, rounded to 3 decimals, into the hub's power files")
    sys.exit(1)
