#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

EDGE_UM = 0.01
SIDES = ("west", "north", "east", "south")


class Unreadable(Exception):
    pass


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)

    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin = found.group(1), found.group(2)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)

    blocked = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    boxes = [tuple(map(float, line.split()[1:5])) for line in (blocked.group(1) if blocked else "").splitlines()
             if line.split()[:1] == ["RECT"]]
    boxes += [shape[1:] for _, shapes in pins.values() for shape in shapes]
    if not pins or not boxes:
        raise Unreadable(f"{path}: no pins")
    die = (min(box[0] for box in boxes), min(box[1] for box in boxes),
           max(box[2] for box in boxes), max(box[3] for box in boxes))
    return die, pins


def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touches = {"west": abs(x0 - die[0]) < EDGE_UM, "east": abs(x1 - die[2]) < EDGE_UM,
               "south": abs(y0 - die[1]) < EDGE_UM, "north": abs(y1 - die[3]) < EDGE_UM}
    found = [side for side in SIDES if touches[side]]
    return found[0] if len(found) == 1 else None


def along(shape, side, die):
    _, x0, y0, x1, y1 = shape
    if side in ("north", "south"):
        return (x0 + x1) / 2 - die[0]
    return (y0 + y1) / 2 - die[1]


# bump array, from the die's south-west corner
def print_bumps(path, die):
    bumps = []
    for line in open(path).read().splitlines()[1:]:
        net, x, y = line.split("\t")
        bumps.append((net, float(x) - die[0], float(y) - die[1]))
    if not bumps:
        raise Unreadable(f"{path}: no bumps")
    columns = sorted({round(x, 3) for _, x, _ in bumps})
    rows = sorted({round(y, 3) for _, _, y in bumps})
    steps = sorted({round(b - a, 3) for a, b in zip(columns, columns[1:])} | {round(b - a, 3) for a, b in zip(rows, rows[1:])})
    print("bumps\tcolumns\trows\tpitch_um\tfirst_x_um\tfirst_y_um\tVDD\tVSS")
    print(f"{len(bumps)}\t{len(columns)}\t{len(rows)}\t{','.join(f'{step:.1f}' for step in steps)}\t{columns[0]:.3f}\t"
          f"{rows[0]:.3f}\t{sum(net == 'VDD' for net, _, _ in bumps)}\t{sum(net == 'VSS' for net, _, _ in bumps)}")
    corner = min(bumps, key=lambda bump: (bump[2], bump[1]))
    print(f"bump at the south-west corner: {corner[0]}")


def main():
    parser = argparse.ArgumentParser(description="pin sides and layers of a block's abstract")
    parser.add_argument("lef")
    parser.add_argument("--bumps", help="the floorplan's bump list (net, x and y in um)")
    arguments = parser.parse_args()
    try:
        die, pins = read_lef(arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"pins FAIL: {error}")
        return 1

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{sum(use == 'SIGNAL' for use, _ in pins.values())} signal pins")

    # signal pins by bus, side and layer, with their span along the edge from the die's west or south corner
    groups = defaultdict(list)
    stray = []
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        side = side_of(shapes[0], die)
        if len(shapes) != 1 or side is None:
            stray.append(name)
            continue
        base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
        groups[(base, side, shapes[0][0])].append((along(shapes[0], side, die), int(index or 0)))
    print("group\tside\tlayer\tpins\tfrom_um\tto_um\tbit0_um")
    for (base, side, layer), places in sorted(groups.items(), key=lambda item: (SIDES.index(item[0][1]),
                                                                               min(item[1]))):
        spots = [place for place, _ in places]
        first = min(places, key=lambda place: place[1])[0]
        print(f"{base}\t{side}\t{layer}\t{len(places)}\t{min(spots):.2f}\t{max(spots):.2f}\t{first:.2f}")

    # supply straps that reach the edge, by net and layer
    print("supply\tlayer\tsides\tstraps\twidth_um\tpitch_um")
    for name, (use, shapes) in sorted(pins.items()):
        if use == "SIGNAL":
            continue
        by_layer = defaultdict(list)
        for shape in shapes:
            by_layer[shape[0]].append(shape)
        for layer, found in sorted(by_layer.items()):
            sides = sorted({side_of(shape, die) or "inside" for shape in found}, key=lambda side: (side not in SIDES,
                                                                                                   side))
            first = sides[0]
            widths = sorted({round(max(shape[3] - shape[1], shape[4] - shape[2])
                                   if first == "inside" else
                                   (shape[3] - shape[1] if first in ("north", "south") else shape[4] - shape[2]), 3)
                             for shape in found})
            places = sorted({round(along(shape, first, die), 3) for shape in found if side_of(shape, die) == first})
            steps = sorted(round(b - a, 3) for a, b in zip(places, places[1:]))
            pitch = f"{steps[len(steps) // 2]:.2f}" if steps else "-"
            print(f"{name}\t{layer}\t{','.join(sides)}\t{len(places)}\t"
                  f"{','.join(f'{width:.2f}' for width in widths)}\t{pitch}")

    if arguments.bumps:
        try:
            print_bumps(arguments.bumps, die)
        except (OSError, Unreadable) as error:
            print(f"pins FAIL: {error}")
            return 1

    if stray:
        print(f"pins FAIL: {len(stray)} signal pins lie on no single edge: {', '.join(sorted(stray)[:10])}")
        return 1
    print("pins PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
