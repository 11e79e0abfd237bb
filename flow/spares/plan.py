#!/usr/bin/env python3
"""Places the spare clusters of a level (release 1.3, doc/plan.rst, Spare cells and decap).

Reads the registers (scan flops, flops, latches and clock gates) of a placed DEF, splits them into regions
where their x positions leave a gap of more than --gap um, and gives each region the regular grid of cluster
centres with the fewest clusters whose largest Manhattan distance from a register of the region to its
nearest centre is at most --target um; of grids with as many clusters, the one with the shorter largest
distance. While the clusters hold fewer spare cells (--cluster-cells each) than --share percent of the level's
cells (fill, taps and hardened blocks aside), the region with the most registers a cluster takes the next
larger grid. Each cluster then takes, of its grid point and the nearest free places where it fits (at least
--room um of free row width within 6 um and four rows, fill marking free sites, three runs of at least --run um
among it, none taken by another cluster), the one nearest in the worst case to the registers that its grid
point serves. Writes one line a cluster: name, x and y of the centre in database
units.
"""
import argparse
import bisect
import re
import sys

REGISTER = re.compile(r"(SDF|DFF|DLL|DHL|ICG)")
NOT_COUNTED = re.compile(r"(FILLER|DECAP|TAPCELL|sth_tile$)")
FILL = re.compile(r"FILLER(xp5)?_")
FILL_WIDTH = {"FILLERxp5": 0.054, "FILLER": 0.108}


def registers(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    found = []
    fill = []
    cells = 0
    for item in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if name and not NOT_COUNTED.match(name.group(2)):
            cells += 1
        if name and place and REGISTER.match(name.group(2)):
            found.append((int(place.group(1)) / units, int(place.group(2)) / units))
        if name and place and FILL.match(name.group(2)):
            width = FILL_WIDTH[name.group(2).split("_")[0]]
            fill.append((int(place.group(2)) / units, int(place.group(1)) / units, width))
    if not found:
        sys.exit(f"spare_plan: no register in {path}")
    if not fill:
        sys.exit(f"spare_plan: no fill in {path}, so no free site is known")
    return units, found, cells, free_runs(fill)


def free_runs(fill):
    """Free runs of each row, as [x0, x1, taken], by row."""
    rows = {}
    for y, x, width in sorted(fill):
        row = rows.setdefault(y, [])
        if row and abs(row[-1][1] - x) < 0.002:
            row[-1][1] = x + width
        else:
            row.append([x, x + width, False])
    return rows


def fits(rows, cx, cy, run_length, room):
    """The free runs within 6 um and four rows of a place, if a cluster fits there: room um of free row width in
    all, and three runs of run_length um, for the flops and the clock gate."""
    near = []
    for y, row in rows.items():
        if abs(y - cy) >= 1.1:
            continue
        index = bisect.bisect_left(row, [cx - 56])
        for run in row[max(index - 1, 0):]:
            if run[0] >= cx + 6:
                break
            if run[1] > cx - 6 and not run[2]:
                near.append(run)
    widths = [min(run[1], cx + 6) - max(run[0], cx - 6) for run in near]
    if sum(widths) >= room and sum(1 for width in widths if width >= run_length) >= 3:
        return near
    return None


def settle(point, served, rows, run_length, room):
    """A cluster's place: of the grid point and the 40 nearest free runs where the cluster fits, the one with the
    shortest largest distance to the registers that the grid point serves. Its runs are then taken."""
    px, py = point
    candidates = [(0.0, px, py)]
    candidates += sorted((abs((run[0] + run[1]) / 2 - px) + abs(y - py), (run[0] + run[1]) / 2, y)
                         for y, row in rows.items() for run in row
                         if not run[2] and run[1] - run[0] >= run_length)
    best = None
    found = 0
    for _, cx, cy in candidates:
        near = fits(rows, cx, cy, run_length, room)
        if not near:
            continue
        reach = max((abs(x - cx) + abs(y - cy) for x, y in served), default=0.0)
        if best is None or reach < best[0]:
            best = (reach, cx, cy, near)
        found += 1
        if found == 40:
            break
    if best is None:
        sys.exit(f"spare_plan: no free place for a cluster near {px:.1f} {py:.1f} um")
    for run in best[3]:
        run[2] = True
    return best[1], best[2]


def regions(points, gap):
    ordered = sorted(points)
    groups = [[ordered[0]]]
    for point in ordered[1:]:
        if point[0] - groups[-1][-1][0] > gap:
            groups.append([])
        groups[-1].append(point)
    return groups


def grid(points, target, least=1):
    x0 = min(p[0] for p in points)
    x1 = max(p[0] for p in points)
    y0 = min(p[1] for p in points)
    y1 = max(p[1] for p in points)
    best = None
    # the nearest centre of a regular grid in Manhattan distance is the nearest column's and row's
    for nx in range(1, 41):
        for ny in range(1, 41):
            if nx * ny < least or (best is not None and nx * ny > best[0][0]):
                continue
            xs = [x0 + (i + 0.5) * (x1 - x0) / nx for i in range(nx)]
            ys = [y0 + (j + 0.5) * (y1 - y0) / ny for j in range(ny)]
            reach = max(min(abs(x - cx) for cx in xs) + min(abs(y - cy) for cy in ys) for x, y in points)
            if reach > target:
                continue
            key = (nx * ny, reach)
            if best is None or key < best[0]:
                best = (key, [(cx, cy) for cx in xs for cy in ys])
    if best is None:
        sys.exit(f"spare_plan: no grid up to 40 x 40 reaches every register within {target} um")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--gap", type=float, default=50.0)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--cluster-cells", type=int, required=True)
    parser.add_argument("--run", type=float, required=True)
    parser.add_argument("--room", type=float, required=True)
    args = parser.parse_args()
    units, points, cells, runs = registers(args.def_file)
    groups = regions(points, args.gap)
    plans = [grid(group, args.target) for group in groups]
    while sum(plan[0][0] for plan in plans) * args.cluster_cells < args.share / 100 * cells:
        index = max(range(len(groups)), key=lambda i: len(groups[i]) / plans[i][0][0])
        plans[index] = grid(groups[index], args.target, plans[index][0][0] + 1)
    lines = []
    worst = 0.0
    for group, ((count, reach), centres) in zip(groups, plans):
        worst = max(worst, reach)
        print(f"spare_plan: {len(group)} registers from x {min(p[0] for p in group):.1f} to "
              f"{max(p[0] for p in group):.1f} um: {count} clusters, every register within {reach:.2f} um "
              f"of a grid point")
        served = {centre: [] for centre in centres}
        for x, y in group:
            served[min(centres, key=lambda c: abs(x - c[0]) + abs(y - c[1]))].append((x, y))
        for centre in centres:
            lines.append(settle(centre, served[centre], runs, args.run, args.room))
    moved = max(abs(a[0] - b[0]) + abs(a[1] - b[1])
                for a, b in zip(lines, [c for plan in plans for c in plan[1]]))
    settled = max(min(abs(x - cx) + abs(y - cy) for cx, cy in lines) for x, y in points)
    print(f"spare_plan: clusters moved up to {moved:.2f} um to free places; every register within "
          f"{settled:.2f} um of a cluster's place")
    spares = len(lines) * args.cluster_cells
    print(f"spare_plan: {cells} cells; {len(lines)} clusters of {args.cluster_cells} cells, {spares} "
          f"({100 * spares / cells:.2f}%)")
    with open(args.out, "w") as out:
        for index, (cx, cy) in enumerate(lines):
            out.write(f"c{index:02d}\t{round(cx * units)}\t{round(cy * units)}\n")
    print(f"spare_plan: {len(lines)} clusters")


if __name__ == "__main__":
    main()
