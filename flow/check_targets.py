#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets of the plan.

usage: check_targets.py tile|hub DEF CHAINS [--settings DIR]

Prints one line a target, PASS or FAIL, and exits 1 when any target fails or cannot be judged.
"""

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7"))

# targets of the plan
TILE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.03
START_UTILIZATION = 0.52
PLACED_UTILIZATION_MAX = 0.70
TILE_CHAINS = 8
HUB_CHAINS = 4
CHAIN_BALANCE = 0.05
SPINE_UM = 12.0
SIDE_CHANNEL_UM = 4.0
CHANNEL_TOLERANCE_UM = 0.3
EDGE_TOLERANCE_UM = 2.5
TILE_TOP_LAYER = "M6"
HUB_TOP_LAYER = "M7"
# outlines frozen at RTL freeze, width and height
TILE_OUTLINE_UM = (112.32, 57.24)
HUB_OUTLINE_UM = (476.23, 130.36)
OUTLINE_TOLERANCE_UM = 0.001
NORTH_ROW = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
SOUTH_ROW = ["u_tile7", "u_tile6", "u_tile5", "u_tile4"]

results = []


def judge(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def cell_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"FAIL setup: no cell sizes read from {PLATFORM}/lef")
    return sizes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "blockages": [], "regions": {}}
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [(int(x) / unit, int(y) / unit, int(count) * int(step) / unit) for x, y, count, step in rows]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name] = (master, int(x) / unit, int(y) / unit, orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found and "USE POWER" not in entry and "USE GROUND" not in entry:
            name, layer, x, y = found.groups()
            design["pins"][name.replace("\\", "")] = (layer, int(x) / unit, int(y) / unit)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for box in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append([int(value) / unit for value in box])
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for name, *box in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
            design["regions"][name] = [int(value) / unit for value in box]
    return design


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:4] != ["chain", "position", "instance", "kind"]:
            raise SystemExit(f"FAIL chains: {path} has no chain table header")
        for line in table:
            chain, position, instance, kind = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), instance, kind))
    return {chain: sorted(cells) for chain, cells in chains.items()}


def setting(path, name):
    with open(path) as script:
        found = re.search(rf"^\s*set {name} (.+)$", script.read(), re.M)
    if not found:
        raise SystemExit(f"FAIL settings: no '{name}' in {path}")
    return found.group(1).strip("{} ")


def check_chains(chains, count):
    lengths = [sum(1 for cell in chains[chain] if cell[2] != "lockup") for chain in sorted(chains)]
    judge("chain count", len(chains) == count, f"{len(chains)} chains, {count} planned")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        judge("chain balance", spread <= CHAIN_BALANCE,
              f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% (at most 5%)")
    ends = [chains[chain][-1][2] == "lockup" for chain in sorted(chains)]
    judge("chain lockups", bool(ends) and all(ends), f"{sum(ends)} of {len(ends)} chains end in a lockup latch")


def cell_area(design, sizes, inside=None):
    area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if inside and not (inside[0] <= x < inside[2] and inside[1] <= y < inside[3]):
            continue
        area += width * height
    return area


def check_outline(design, frozen):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    judge("frozen outline", abs(width - frozen[0]) <= OUTLINE_TOLERANCE_UM
          and abs(height - frozen[1]) <= OUTLINE_TOLERANCE_UM,
          f"{width:.3f} x {height:.3f} um ({frozen[0]} x {frozen[1]})")


def check_tile(design, chains, settings, sizes):
    check_outline(design, TILE_OUTLINE_UM)
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    judge("outline aspect", abs(aspect - TILE_ASPECT) <= ASPECT_TOLERANCE * TILE_ASPECT,
          f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (2:1 within 3%)")

    start = float(setting(os.path.join(settings, "floorplan.tcl"), "utilization"))
    judge("starting utilization", abs(start - START_UTILIZATION) < 1e-6, f"floorplan set at {100 * start:.0f}% (52%)")
    core = sum(row[2] for row in design["rows"]) * 0.27
    placed = cell_area(design, sizes) / core
    judge("placed utilization", placed <= PLACED_UTILIZATION_MAX,
          f"{100 * placed:.1f}% of the core after placement (at most 70%)")

    top_layer = setting(os.path.join(settings, "setup.tcl"), "layers").split()[-1]
    judge("routing layers", top_layer == TILE_TOP_LAYER, f"signals up to {top_layer} ({TILE_TOP_LAYER})")

    pins = design["pins"]
    heads = [pins.get(f"clus_head[{chain}]") for chain in range(256)]
    tails = [pins.get(f"clus_tail[{chain}]") for chain in range(256)]
    on_top = all(pin and abs(pin[2] - y1) <= EDGE_TOLERANCE_UM for pin in heads + tails)
    judge("chain pins on the outer edge", on_top, "256 heads and 256 tails on the north edge")
    ordered = all(heads[chain] and heads[chain + 1] and heads[chain][1] < heads[chain + 1][1] for chain in range(255))
    beside = all(head and tail and abs(head[1] - tail[1]) < 1.0 for head, tail in zip(heads, tails))
    judge("chain pin order", ordered and beside, "head c in chain order, tail c beside it")
    layers = {pin[0] for pin in heads if pin} | {"tail:" + pin[0] for pin in tails if pin}
    judge("chain pin layers", layers == {"M5", "tail:M3"}, f"heads and tails on {sorted(layers)}")
    centre = (x0 + x1) / 2
    controls = [pins.get(name) for name in ("clus_shift_clk", "clus_scan_en", "clus_capture")]
    judge("cluster controls at the centre",
          all(pin and abs(pin[2] - y1) <= EDGE_TOLERANCE_UM and abs(pin[1] - centre) <= 0.05 * width for pin in controls),
          "clus_shift_clk, clus_scan_en and clus_capture within 5% of the outer edge's centre")
    others = {name: pin for name, pin in pins.items() if not name.startswith("clus_")}
    bottom = [name for name, pin in others.items() if abs(pin[2] - y0) > EDGE_TOLERANCE_UM]
    judge("spine edge pins", not bottom, f"{len(others) - len(bottom)} of {len(others)} other pins on the spine edge"
          + (f", off it: {', '.join(sorted(bottom)[:4])}" if bottom else ""))
    stream = [pin for name, pin in others.items() if name.startswith("strm_")]
    middle = all(x0 + width / 3 - 0.5 <= pin[1] <= x0 + 2 * width / 3 + 0.5 for pin in stream)
    judge("stream pins in the middle third", bool(stream) and middle, f"{len(stream)} stream pins")

    band = design["regions"]
    judge("head band region", bool(band), f"placement regions: {', '.join(sorted(band)) or 'none'}")
    check_chains(chains, TILE_CHAINS)


def check_hub(design, chains, settings, sizes):
    check_outline(design, HUB_OUTLINE_UM)
    x0, y0, x1, y1 = design["die"]
    tiles = {name: value for name, value in design["components"].items() if value[0] == "sth_tile"}
    judge("tile count", len(tiles) == 8, f"{len(tiles)} tiles")
    if len(tiles) != 8:
        return
    tile_width, tile_height = sizes["sth_tile"]
    north = [tiles[name] for name in NORTH_ROW]
    south = [tiles[name] for name in SOUTH_ROW]
    judge("north row", all(tile[3] == "N" for tile in north)
          and all(abs(tile[2] + tile_height - y1) <= EDGE_TOLERANCE_UM for tile in north)
          and all(north[i][1] < north[i + 1][1] for i in range(3)),
          "T0 to T3 west to east, unmirrored, outer edges on the north edge")
    judge("south row", all(tile[3] == "FS" for tile in south)
          and all(abs(tile[2] - y0) <= EDGE_TOLERANCE_UM for tile in south)
          and all(south[i][1] < south[i + 1][1] for i in range(3)),
          "T7 to T4 west to east, mirrored about the x axis, outer edges on the south edge")
    spine = min(tile[2] for tile in north) - max(tile[2] + tile_height for tile in south)
    judge("spine channel", SPINE_UM - CHANNEL_TOLERANCE_UM <= spine <= SPINE_UM + 0.001,
          f"{spine:.2f} um (at most {SPINE_UM:g} um)")
    gaps = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gaps.append((left[1] + tile_width, right[1], left[2]))
    widths = [right - left for left, right, _ in gaps]
    judge("side channels", all(abs(width - SIDE_CHANNEL_UM) <= CHANNEL_TOLERANCE_UM and width <= SPINE_UM
                               for width in widths),
          f"{min(widths):.2f} to {max(widths):.2f} um (4 um)")
    covered = all(any(box[0] <= left + 0.01 and box[2] >= right - 0.01 and box[1] <= bottom + 0.01
                      and box[3] >= bottom + tile_height - 0.01 for box in design["blockages"])
                  for left, right, bottom in gaps)
    judge("side channel keep-outs", covered, "each side channel under a placement blockage")

    pins = design["pins"]
    stream = {name: pin for name, pin in pins.items() if name.startswith("strm_")}
    judge("stream pins on the west edge", bool(stream) and all(abs(pin[1] - x0) <= EDGE_TOLERANCE_UM
                                                              for pin in stream.values()),
          f"{len(stream)} stream pins")
    chain_pins = {name: pin for name, pin in pins.items() if name.startswith("clus")}
    wrong = [name for name, pin in chain_pins.items()
             if not (abs(pin[2] - y1) <= EDGE_TOLERANCE_UM if int(name[4]) < 4 else abs(pin[2] - y0) <= EDGE_TOLERANCE_UM)]
    judge("cluster pins on their tile's outer edge", not wrong,
          f"{len(chain_pins) - len(wrong)} of {len(chain_pins)}" + (f", off: {', '.join(sorted(wrong)[:4])}" if wrong else ""))

    column = design["regions"].get("west_column")
    judge("west column", column is not None, "placement region west_column" + (
        f" {column[2] - column[0]:.2f} um wide" if column else " missing"))
    if column:
        used = cell_area(design, sizes, column) / ((column[2] - column[0]) * (column[3] - column[1]))
        judge("west column utilization", used <= PLACED_UTILIZATION_MAX, f"{100 * used:.1f}% (at most 70%)")

    top_layer = setting(os.path.join(settings, "setup.tcl"), "layers").split()[-1]
    judge("routing layers", top_layer == HUB_TOP_LAYER, f"signals up to {top_layer} ({HUB_TOP_LAYER})")
    check_chains(chains, HUB_CHAINS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "hub"])
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("--settings")
    parser.add_argument("--tile-lef", help="LEF abstract of the tile, for the hub")
    args = parser.parse_args()
    sizes = cell_sizes()
    if args.tile_lef:
        with open(args.tile_lef) as lef:
            found = re.search(r"MACRO sth_tile.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S)
        if not found:
            raise SystemExit(f"FAIL setup: no sth_tile size in {args.tile_lef}")
        sizes["sth_tile"] = (float(found.group(1)), float(found.group(2)))
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    settings = args.settings or f"flow/sth_{args.level}"
    if args.level == "tile":
        check_tile(design, chains, settings, sizes)
    else:
        if "sth_tile" not in sizes:
            raise SystemExit("FAIL setup: the hub needs --tile-lef")
        check_hub(design, chains, settings, sizes)
    failed = results.count(False)
    print(f"targets: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
