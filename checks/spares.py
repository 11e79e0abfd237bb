#!/usr/bin/env python3
"""Spare clusters of a routed level (release 1.3, doc/plan.rst, Spare cells and decap).

check: every spare cell of the DEF is in the spare list with its master and place and the list's dont_touch
flag set; every spare input is on a tie net of its own cluster that only that cluster's tie drives; every spare
output is open; every cluster holds the mix of --mix and its cells lie within --spread um of its centre (the mean
of its cells' centres); and every register (scan flop, flop, latch, clock gate) of the level lies within --reach
um (Manhattan) of the centre of a cluster that holds a spare flop and at least --gates spare gates.

list: the spare list for the hand-off, with the nearest ungated leaf net of each clock for each cluster: a net
that reaches scan flop clock pins from a clock port or a divider register through buffers, inverters and clock
muxes only, with no clock gate on the way.
"""
import argparse
import collections
import re
import sys

REGISTER = re.compile(r"(SDF|DFF|DLL|DHL|ICG)")
FLOP = re.compile(r"(SDF|DFF)")
TIE = re.compile(r"TIE(HI|LO)")
PASSES = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCK_MUX = re.compile(r"AO22")
SPARE = re.compile(r"spare_(c\d+)_")


class Failure(Exception):
    pass


def read_lef(paths):
    """Signal pin directions of every macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if use not in ("POWER", "GROUND") and direction:
                    pins[macro][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not pins:
        raise Failure("no macro in the LEF files")
    return pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS")
    units = int(units.group(1))

    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            raise Failure(f"{path}: no {name} section")
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]

    comps = {}
    for item in section("COMPONENTS").split(";"):
        name = re.search(r"-\s+(\S+)\s+(\S+)", item)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not place:
            raise Failure(f"{path}: component {name.group(1)} is not placed")
        comps[name.group(1)] = (name.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    for item in section("NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not head:
            continue
        connections = head.group(2).split("+", 1)[0]
        nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return comps, nets


def pin_nets(nets):
    of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            of[(inst, pin)] = net
    return of


def read_list(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:7] != ["instance", "master", "x_um", "y_um", "cluster", "tie_net",
                                                 "dont_touch"]:
        raise Failure(f"{path}: not a spare list")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 7:
            raise Failure(f"{path}:{number}: unreadable line")
        rows[fields[0]] = fields
    if not rows:
        raise Failure(f"{path}: no spare")
    return lines[0].split("\t"), rows


def clusters_of(comps):
    clusters = collections.defaultdict(list)
    for name, (master, x, y) in comps.items():
        found = SPARE.match(name)
        if found:
            clusters[found.group(1)].append(name)
    return clusters


def cell_centre(comps, widths, name):
    master, x, y = comps[name]
    width, height = widths.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_mix(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["kind", "master", "count"]:
        raise Failure(f"{path}: not a mix table")
    mix = collections.Counter()
    for line in lines[1:]:
        fields = line.split("\t")
        mix[fields[1]] += int(fields[2])
    return mix


def read_level(args):
    pins = read_lef(args.lef)
    comps, nets = read_def(args.def_file)
    header, rows = read_list(args.list)
    return pins, read_sizes(args.lef), comps, nets, pin_nets(nets), header, rows, clusters_of(comps)


def check(args):
    mix = read_mix(args.mix)
    pins, sizes, comps, nets, net_of, header, rows, clusters = read_level(args)
    problems = []
    if not clusters:
        raise Failure(f"{args.def_file}: no spare cell")
    for name in sorted(set(rows) - {n for members in clusters.values() for n in members}):
        problems.append(f"{name}: in the list, not in the layout")
    for cluster, members in sorted(clusters.items()):
        ties = {name for name in members if TIE.match(comps[name][0])}
        tie_nets = {}
        for tie in ties:
            for pin in pins.get(comps[tie][0], {}):
                net = net_of.get((tie, pin))
                if net:
                    tie_nets[net] = tie
        for name in members:
            master, x, y = comps[name]
            row = rows.get(name)
            if row is None:
                problems.append(f"{name}: in the layout, not in the list")
                continue
            if row[1] != master or abs(float(row[2]) - x) > 0.001 or abs(float(row[3]) - y) > 0.001:
                problems.append(f"{name}: the list gives {row[1]} at {row[2]} {row[3]}, the layout {master} at {x} {y}")
            if row[6] != "1":
                problems.append(f"{name}: not dont_touch")
            if master not in pins:
                problems.append(f"{name}: no LEF for {master}")
                continue
            for pin, direction in pins[master].items():
                net = net_of.get((name, pin))
                others = [p for p in nets.get(net, []) if p != (name, pin)] if net else []
                if name in ties:
                    if any(SPARE.match(inst) is None or SPARE.match(inst).group(1) != cluster for inst, _ in others):
                        problems.append(f"{name}: its net {net} reaches a cell outside cluster {cluster}")
                    continue
                if direction == "INPUT":
                    if net not in tie_nets:
                        problems.append(f"{name}/{pin}: not on a tie net of cluster {cluster}")
                    else:
                        drivers = [p for p in nets[net] if comps.get(p[0], ("",))[0] and
                                   pins.get(comps[p[0]][0], {}).get(p[1]) == "OUTPUT"]
                        if drivers != [(tie_nets[net], [p for p in pins[comps[tie_nets[net]][0]]][0])]:
                            problems.append(f"{name}/{pin}: its tie net {net} has drivers {drivers}")
                elif direction == "OUTPUT" and others:
                    problems.append(f"{name}/{pin}: drives {net}, which reaches {len(others)} other pins")
    # reach
    usable = {}
    spread = 0.0
    for cluster, members in sorted(clusters.items()):
        centres = [cell_centre(comps, sizes, name) for name in members]
        cx = sum(c[0] for c in centres) / len(centres)
        cy = sum(c[1] for c in centres) / len(centres)
        spread = max(spread, max(abs(x - cx) + abs(y - cy) for x, y in centres))
        held = collections.Counter(comps[name][0] for name in members)
        if held != mix:
            problems.append(f"cluster {cluster}: holds {dict(held - mix)} over and {dict(mix - held)} short of its mix")
        flops = sum(1 for name in members if FLOP.match(comps[name][0]))
        gates = sum(1 for name in members if not REGISTER.match(comps[name][0]) and not TIE.match(comps[name][0]))
        if flops >= 1 and gates >= args.gates:
            usable[cluster] = (cx, cy)
        else:
            print(f"spares: cluster {cluster} holds {flops} spare flops and {gates} spare gates, and does not count")
    if not usable:
        raise Failure("no cluster with a spare flop and enough spare gates")
    worst = (0.0, None, None)
    registers = 0
    for name, (master, x, y) in comps.items():
        if SPARE.match(name) or not REGISTER.match(master):
            continue
        registers += 1
        rx, ry = cell_centre(comps, sizes, name)
        cluster, distance = min(((c, abs(rx - p[0]) + abs(ry - p[1])) for c, p in usable.items()),
                                key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, cluster)
    if not registers:
        raise Failure(f"{args.def_file}: no register")
    masters = collections.Counter(comps[name][0] for members in clusters.values() for name in members)
    print(f"spares: {len(clusters)} clusters, {len(usable)} with a spare flop and at least {args.gates} spare gates; "
          f"{sum(masters.values())} spare cells: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    print(f"spares: {registers} registers; the farthest, {worst[1]}, lies {worst[0]:.2f} um from cluster {worst[2]} "
          f"(limit {args.reach} um); cells lie up to {spread:.2f} um from their cluster's centre")
    if spread > args.spread:
        problems.append(f"a cluster's cells lie up to {spread:.2f} um from its centre, over {args.spread} um")
    if worst[0] > args.reach:
        problems.append(f"{worst[1]} lies {worst[0]:.2f} um from the nearest usable cluster, over {args.reach} um")
    for problem in problems:
        print(f"spares: FAIL {problem}")
    if problems:
        return 1
    print("spares: PASS")
    return 0


def leaves(comps, nets, pins, net_of):
    """Ungated leaf nets: name -> (roots, flop clock pin places)."""
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            if pins.get(comps.get(inst, ("",))[0], {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    memo = {}

    def roots(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 64:
            raise Failure(f"clock trace of {net} is deeper than 64 cells")
        ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
        if ports:
            found = {ports[0]}
        elif net not in drivers:
            found = None
        else:
            inst, pin = drivers[net]
            master = comps[inst][0]
            if master.startswith("ICG"):
                found = None
            elif FLOP.match(master):
                found = {inst}
            elif PASSES.match(master) or CLOCK_MUX.match(master):
                found = set()
                legs = ["A1", "B1"] if CLOCK_MUX.match(master) else ["A"]
                for leg in legs:
                    upstream = net_of.get((inst, leg))
                    sub = roots(upstream, depth + 1) if upstream else None
                    if sub is None:
                        found = None
                        break
                    found |= sub
            else:
                found = None
        memo[net] = found
        return found

    result = {}
    for net, members in nets.items():
        sinks = [(inst, pin) for inst, pin in members
                 if inst != "PIN" and pin == "CLK" and comps.get(inst, ("",))[0].startswith("SDF")
                 and not SPARE.match(inst)]
        if not sinks:
            continue
        found = roots(net)
        if found:
            result[net] = ("+".join(sorted(found)), [comps[inst][1:] for inst, _ in sinks])
    return result


def spare_list(args):
    pins, sizes, comps, nets, net_of, header, rows, clusters = read_level(args)
    found = leaves(comps, nets, pins, net_of)
    clocks = sorted({roots for roots, _ in found.values()})
    if not clocks:
        raise Failure("no ungated leaf net")
    nearest = {}
    for cluster, members in clusters.items():
        centres = [cell_centre(comps, sizes, name) for name in members]
        cx = sum(c[0] for c in centres) / len(centres)
        cy = sum(c[1] for c in centres) / len(centres)
        for clock in clocks:
            best = min(((net, min(abs(x - cx) + abs(y - cy) for x, y in places))
                        for net, (roots, places) in found.items() if roots == clock), key=lambda item: item[1])
            nearest[(cluster, clock)] = best
    with open(args.out, "w") as out:
        out.write("# Written by checks/spares.py list from the level's final DEF and its spare list.\n")
        out.write("# leaf_CLOCK: the nearest ungated leaf net of the clock (its roots, joined by +) to the cluster's\n")
        out.write("# centre, and the distance in um to that net's nearest flop clock pin.\n")
        out.write("\t".join(header[:7] + [f"leaf_{clock}" for clock in clocks]) + "\n")
        for name in sorted(rows):
            row = rows[name]
            cluster = row[4]
            extra = [f"{nearest[(cluster, clock)][0]} ({nearest[(cluster, clock)][1]:.1f} um)" for clock in clocks]
            out.write("\t".join(row[:7] + extra) + "\n")
    print(f"spares: {len(rows)} spare cells listed with the leaves of {len(clocks)} clocks: {', '.join(clocks)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "list"):
        command = sub.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--list", required=True)
        command.add_argument("--lef", nargs="+", required=True)
    sub.choices["check"].add_argument("--reach", type=float, required=True)
    sub.choices["check"].add_argument("--gates", type=int, required=True)
    sub.choices["check"].add_argument("--spread", type=float, required=True)
    sub.choices["check"].add_argument("--mix", required=True)
    sub.choices["list"].add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else spare_list(args)
    except (Failure, OSError) as error:
        print(f"spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
