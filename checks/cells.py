#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FILL = re.compile(r"^(FILLER|DECAP)")
# release 1.3's spare clusters, which are counted apart from the function's cells
SPARE = re.compile(r"^spare_c\d+_")
TAP = re.compile(r"^TAPCELL")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_LIMIT = 0.35


class Unreadable(Exception):
    pass


def masters_of_def(text, path):
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = []
    for entry in found.group(2).split(";"):
        if not entry.strip():
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component {entry.strip()[:80]!r}")
        masters.append((words[2], words[1]))
    if len(masters) != int(found.group(1)):
        raise Unreadable(f"{path}: {len(masters)} components read, {found.group(1)} declared")
    return masters


def masters_of_verilog(text, path):
    # escaped names may hold any character but white space, so they go first
    text = re.sub(r"\\\S+\s", " name ", text)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, one expected")
    statements = modules[0].split(";")
    if statements[-1].strip():
        raise Unreadable(f"{path}: text after the last statement: {statements[-1].strip()[:80]!r}")
    masters = []
    for statement in statements[1:-1]:
        statement = statement.strip()
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise Unreadable(f"{path}: cannot read {statement[:80]!r}")
        masters.append((instance.group(1), instance.group(2)))
    return masters


def masters_of(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if re.search(r"\.def(\.gz)?$", path):
        return masters_of_def(text, path)
    return masters_of_verilog(text, path)


def count(path):
    tally = {"cells": 0, "RVT": 0, "LVT": 0, "SLVT": 0, "SRAM": 0, "taps": 0, "fill": 0, "spares": 0, "blocks": {}}
    for master, name in masters_of(path):
        if SPARE.match(name):
            tally["spares"] += 1
        elif TAP.match(master):
            tally["taps"] += 1
        elif FILL.match(master):
            tally["fill"] += 1
        elif FLAVOUR.search(master):
            tally["cells"] += 1
            tally[FLAVOUR_NAMES[FLAVOUR.search(master).group(1)]] += 1
        else:
            tally["blocks"][master] = tally["blocks"].get(master, 0) + 1
    return tally


def summary(path, tally):
    cells = tally["cells"]
    shares = ", ".join(f"{name} {tally[name]} ({100 * tally[name] / max(cells, 1):.1f}%)"
                       for name in ("RVT", "LVT", "SLVT", "SRAM") if tally[name] or name != "SRAM")
    blocks = ", ".join(f"{number} {master}" for master, number in tally["blocks"].items()) or "no blocks"
    return (f"{path}: {cells} cells, {shares}; {tally['spares']} spare cells, {tally['taps']} taps, "
            f"{tally['fill']} fill, {blocks}")


def slvt(arguments):
    failed = False
    for path in arguments.paths:
        tally = count(path)
        print(summary(path, tally))
        if tally["cells"] == 0:
            print(f"slvt FAIL: {path} holds no cells")
            failed = True
            continue
        share = tally["SLVT"] / tally["cells"]
        verdict = "FAIL" if share > SLVT_LIMIT else "PASS"
        failed |= share > SLVT_LIMIT
        print(f"slvt {verdict}: {path}: {100 * share:.1f}% of cells are SLVT, limit {100 * SLVT_LIMIT:.0f}%")
    return failed


def hub_count(arguments):
    tile = count(arguments.tile)
    hub = count(arguments.hub)
    print(summary(arguments.tile, tile))
    print(summary(arguments.hub, hub))
    tiles = hub["blocks"].get("sth_tile", 0)
    if tiles == 0:
        raise Unreadable(f"{arguments.hub}: no sth_tile instance")
    total = hub["cells"] + tiles * tile["cells"]
    deviation = 100 * (total - arguments.planned) / arguments.planned
    print(f"cell count: {hub['cells']} in the top + {tiles} x {tile['cells']} in the tiles = {total} placed cells, "
          f"{arguments.planned} planned, {deviation:+.1f}%; taps {hub['taps'] + tiles * tile['taps']} and spare cells "
          f"{hub['spares']} + {tiles} x {tile['spares']} = {hub['spares'] + tiles * tile['spares']} aside")
    return False


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
share = commands.add_parser("slvt")
share.add_argument("paths", nargs="+")
whole = commands.add_parser("count")
whole.add_argument("--tile", required=True)
whole.add_argument("--hub", required=True)
whole.add_argument("--planned", type=int, required=True)
arguments = parser.parse_args()

try:
    failed = slvt(arguments) if arguments.command == "slvt" else hub_count(arguments)
except Unreadable as error:
    print(f"{arguments.command} FAIL: {error}")
    sys.exit(1)
sys.exit(1 if failed else 0)
