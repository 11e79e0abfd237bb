#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import textwrap

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CKINV|INV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_MUX = re.compile(r"(clk|clock)_mux[._]u_mux$")
PHASE_FLOP = re.compile(r"phase_gen\.q([01])\b")
TILE = re.compile(r"^u_tile(\d+)$")


def fail(reason):
    print(f"chains FAIL: {reason}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Escaped names end at white space and may hold any other character, so they are matched first.
    pattern = re.compile(r"\\(\S+)\s|//[^\n]*|/\*.*?\*/|\s+|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                         r"|(\d+)|(\S)", re.S)
    items = []
    for match in pattern.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None or name is not None:
            items.append(("name", escaped if escaped is not None else name))
        elif constant is not None:
            items.append(("constant", constant))
        elif number is not None:
            items.append(("number", int(number)))
        elif symbol is not None:
            items.append(("symbol", symbol))

    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(items):
            fail(f"{path}: ends inside a statement")
        item = items[position]
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            fail(f"{path}: {value or kind} expected, found {item[1]!r} (token {position})")
        position += 1
        return item[1]

    def peek():
        return items[position][1] if position < len(items) else None

    def expression():
        if peek() == "{":
            take("symbol", "{")
            parts = [expression()]
            while peek() == ",":
                take("symbol", ",")
                parts.append(expression())
            take("symbol", "}")
            return ("concat", parts)
        if items[position][0] == "constant":
            return ("constant", take())
        name = take("name")
        if peek() != "[":
            return ("net", name, None, None)
        take("symbol", "[")
        high = low = take("number")
        if peek() == ":":
            take("symbol", ":")
            low = take("number")
        take("symbol", "]")
        return ("net", name, high, low)

    modules = {}
    while position < len(items):
        take("name", "module")
        module = Module(take("name"))
        modules[module.name] = module
        if peek() == "(":
            while take() != ")":
                pass
        take("symbol", ";")
        while peek() != "endmodule":
            word = take("name")
            if word in ("input", "output", "inout", "wire"):
                high = low = None
                if peek() == "[":
                    take("symbol", "[")
                    high = take("number")
                    take("symbol", ":")
                    low = take("number")
                    take("symbol", "]")
                while True:
                    name = take("name")
                    module.widths[name] = (high, low)
                    if word != "wire":
                        module.ports[name] = word
                    if peek() != ",":
                        break
                    take("symbol", ",")
                take("symbol", ";")
            elif word == "assign":
                left = expression()
                take("symbol", "=")
                right = expression()
                take("symbol", ";")
                module.assigns.append((left, right))
            else:
                instance = take("name")
                pins = {}
                take("symbol", "(")
                while peek() == ".":
                    take("symbol", ".")
                    pin = take("name")
                    take("symbol", "(")
                    pins[pin] = None if peek() == ")" else expression()
                    take("symbol", ")")
                    if peek() == ",":
                        take("symbol", ",")
                take("symbol", ")")
                take("symbol", ";")
                module.instances[instance] = (word, pins)
        take("name", "endmodule")
    return modules


def bits(module, node):
    if node[0] == "concat":
        return [bit for part in node[1] for bit in bits(module, part)]
    if node[0] == "constant":
        size = node[1].partition("'")[0]
        return [("constant", node[1])] * (int(size) if size else 32)
    _, name, high, low = node
    if high is None:
        high, low = module.widths.get(name, (None, None))
        if high is None:
            return [(name, None)]
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def display(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Level:
    def __init__(self, module, cell_outputs, macros, scan_out):
        self.module = module
        self.macros = macros
        self.scan_out = scan_out
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            if master in macros:
                outputs = {pin for pin, direction in macros[master].ports.items() if direction == "output"}
            else:
                rvt = re.sub(r"_(L|SL)$", "_R", master)
                if rvt not in cell_outputs:
                    fail(f"{name}: no model of cell {master}")
                outputs = cell_outputs[rvt]
            self.cells[name] = master
            for pin, node in pins.items():
                if node is None:
                    continue
                nets = bits(module, node)
                keys = [(pin, None)]
                if master in macros:
                    keys = [(pin, index) for _, index in bits(macros[master], ("net", pin, None, None))]
                if len(keys) != len(nets):
                    fail(f"{name}.{pin}: {len(nets)} bits on a pin of {len(keys)}")
                for key, net in zip(keys, nets):
                    if net[0] == "constant":
                        continue
                    if pin in outputs:
                        self.drive(net, (name, key))
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        for port, direction in module.ports.items():
            for net in bits(module, ("net", port, None, None)):
                if direction == "input":
                    self.drive(net, ("port", net))
                else:
                    self.loads.setdefault(net, []).append(("port", net))

        # assigns as buffers
        for left, right in module.assigns:
            targets = bits(module, left)
            sources = bits(module, right)
            if len(targets) != len(sources):
                fail(f"assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                self.drive(target, ("assign", source))
                self.loads.setdefault(source, []).append(("assign", target))

    def drive(self, net, driver):
        if net in self.driver:
            fail(f"net {display(net)} has two drivers")
        self.driver[net] = driver

    def pin(self, instance, pin, index=None):
        node = self.module.instances[instance][1].get(pin)
        if node is None:
            fail(f"{instance}.{pin} is not connected")
        nets = bits(self.module, node)
        if index is not None:
            high, low = self.macros[self.cells[instance]].widths[pin]
            return nets[high - index] if high >= low else nets[index - high]
        if len(nets) != 1:
            fail(f"{instance}.{pin}: {len(nets)} bits")
        return nets[0]

    def is_scan_input(self, owner, key):
        if owner == "port":
            return key[0] == self.scan_out
        master = self.cells[owner]
        if master in self.macros:
            return key[0] == "scan_in"
        return (SCAN_FLOP.match(master) and key[0] == "SI") or (LOCKUP.match(master) and key[0] == "D")

    def forward(self, net):
        # scan inputs reached, with path inversion
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, key in self.loads.get(net, []):
                if owner == "assign":
                    pending.append((key, inversion))
                elif owner != "port" and (BUFFER.match(self.cells[owner]) or INVERTER.match(self.cells[owner])):
                    pending.append((self.pin(owner, "Y"), inversion ^ bool(INVERTER.match(self.cells[owner]))))
                elif self.is_scan_input(owner, key):
                    found.append(((owner, key), inversion))
        return found

    def source(self, net):
        # Only the test side (B1) of a clock mux is followed, since the chains shift in test mode alone.
        inversion = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"clock loop at {display(net)}")
            seen.add(net)
            if net not in self.driver:
                fail(f"net {display(net)} has no driver")
            owner, key = self.driver[net]
            if owner == "port":
                return (owner, key), inversion
            if owner == "assign":
                net = key
                continue
            master = self.cells[owner]
            if BUFFER.match(master) or INVERTER.match(master):
                inversion ^= bool(INVERTER.match(master))
                net = self.pin(owner, "A")
            elif CLOCK_GATE.match(master):
                # a clock gate passes its clock while shifting, since its test enable is the scan enable
                net = self.pin(owner, "CLK")
            elif CLOCK_MUX.search(owner) and master.startswith("AO22"):
                net = self.pin(owner, "B1")
            else:
                return (owner, key), inversion


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "kind"]:
        fail(f"{path}: not a chain table")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read {line!r}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", ""), fields[3]))
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(rows) - 1}")
    return chains


def input_port(level, name):
    def start(chain):
        net = (name, chain)
        if level.driver.get(net) != ("port", net):
            fail(f"no input port {display(net)}")
        return net
    return start


def trace_level(level, start, table, end):
    chains = {}
    for chain in sorted(table):
        net = start(chain)
        rows = []
        while True:
            sinks = level.forward(net)
            if len(sinks) != 1:
                where = ", ".join(display(key) if owner == "port" else f"{owner}.{display(key)}"
                                  for (owner, key), _ in sinks)
                fail(f"chain {chain}: {display(net)} after {rows[-1]['instance'] if rows else 'the input'} "
                     f"reaches {len(sinks)} scan inputs ({where or 'none'})")
            (owner, key), inversion = sinks[0]
            if owner == "port" or level.cells[owner] in level.macros:
                name = display(key) if owner == "port" else f"{owner}/{display(key)}"
                if end(chain) is not None and (owner, key) != end(chain):
                    fail(f"chain {chain} ends at {name}")
                rows.append({"instance": name, "master": "port" if owner == "port" else level.cells[owner],
                             "kind": "end", "inversion": inversion})
                break
            if any(row["instance"] == owner for row in rows):
                fail(f"chain {chain} runs in a loop at {owner}")
            master = level.cells[owner]
            kind, output = ("flop", "QN") if SCAN_FLOP.match(master) else ("lockup", "Q")
            rows.append({"instance": owner, "master": master, "kind": kind,
                         "inversion": inversion ^ (output == "QN")})
            net = level.pin(owner, output)

        traced = [(row["instance"], "lockup" if row["kind"] == "lockup" else "inverted") for row in rows[:-1]]
        listed = [(instance, kind) for _, instance, kind in table[chain]]
        for position, (seen, expected) in enumerate(zip(traced, listed)):
            if seen != expected:
                fail(f"chain {chain} position {position}: netlist has {seen[1]} {seen[0]}, "
                     f"table has {expected[1]} {expected[0]}")
        if len(traced) != len(listed):
            fail(f"chain {chain}: netlist has {len(traced)} cells, table {len(listed)}")
        kinds = [kind for _, kind in traced]
        if kinds[-1] != "lockup" or "lockup" in kinds[:-1]:
            fail(f"chain {chain} does not end in its one lockup latch")
        chains[chain] = rows
    return chains


def chain_clock(level, chain, rows):
    found = None
    for row in rows[:-1]:
        source = level.source(level.pin(row["instance"], "CLK"))
        if found is not None and source != found:
            fail(f"chain {chain}: {row['instance']} is not clocked as the chain's first cell")
        found = source
    return found


def phase_of(source, where):
    (owner, key), inversion = source
    match = PHASE_FLOP.search(owner) if owner not in ("port", "assign") else None
    if not match:
        fail(f"{where}: clock comes from {owner} {display(key)}, not from the phase generator")
    # test_ph0 is q0, test_ph1 q1, test_ph2 not q0 and test_ph3 not q1
    return int(match.group(1)) + 2 * (inversion ^ (key[0] == "QN"))


def write_description(path, sources, paragraph, columns, rows):
    lines = textwrap.wrap(f"generated by dft/chains.py from {', '.join(sources)}; rebuilt with them, not edited", 104)
    lines += textwrap.wrap(" ".join(paragraph.split()), 104)
    with open(path, "w") as handle:
        handle.writelines(f"# {text}\n" for text in lines)
        handle.write("\t".join(columns) + "\n")
        handle.writelines("\t".join(str(row[column]) for column in columns) + "\n" for row in rows)


def write_level(path, sources, chains, start="the chain's scan input port", origin="the scan input port"):
    rows = []
    for chain, cells in chains.items():
        parity = 0
        for position, cell in enumerate(cells):
            parity ^= cell["inversion"]
            rows.append(dict(cell, chain=chain, position=position, inversion=int(cell["inversion"]),
                             parity=int(parity)))
    write_description(path, sources, f"""One row a scan element of each chain of the level, in shift order from
        {start} to its end. Columns: chain; position, 0 at the scan input; instance; master cell;
        kind, flop for a scan flop, lockup for the latch that ends the chain, and end for the port or tile pin
        that the lockup drives; inversion, 1 when the segment from the previous row's output ({origin}
        for position 0) through the buffers and inverters between them and through the cell itself inverts (a
        scan flop drives only QN, so each flop inverts); parity, the inversion from {origin} to that
        row's output. The end row's parity is that of the whole chain.""",
                      ["chain", "position", "instance", "master", "kind", "inversion", "parity"], rows)


parser = argparse.ArgumentParser()
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
levels = parser.add_subparsers(dest="level", required=True)
tile = levels.add_parser("tile")
tile.add_argument("netlist")
tile.add_argument("table")
tile.add_argument("out")
hub = levels.add_parser("hub")
hub.add_argument("netlist")
hub.add_argument("table")
hub.add_argument("tile_netlist")
hub.add_argument("tile_description")
hub.add_argument("out_chains")
hub.add_argument("out_channels")
arguments = parser.parse_args()

# output pins of the kit's cells
cell_outputs = {}
for path in glob.glob(os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_*.v")):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        outputs = set()
        for declared in re.finditer(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match.group(3), re.M):
            outputs |= {pin.strip() for pin in declared.group(1).split(",")}
        cell_outputs[match.group(1)] = outputs
if not cell_outputs:
    fail(f"no cell models under {arguments.platform}/verilog/stdcell")

modules = read_netlist(arguments.netlist)
table = read_table(arguments.table)

if arguments.level == "tile":
    if "sth_tile" not in modules:
        fail(f"{arguments.netlist}: no module sth_tile")
    level = Level(modules["sth_tile"], cell_outputs, {}, "scan_out")
    chains = trace_level(level, input_port(level, "scan_in"), table, lambda chain: ("port", ("scan_out", chain)))
    for chain, rows in chains.items():
        source = chain_clock(level, chain, rows)
        if source != (("port", ("clk_scan", None)), 0):
            fail(f"chain {chain} is not clocked from clk_scan without inversion")
    write_level(arguments.out, [arguments.netlist, arguments.table], chains)
    for chain, rows in chains.items():
        print(f"tile chain {chain}: {len(rows) - 2} flops, {rows[-2]['instance']}, "
              f"parity {sum(row['inversion'] for row in rows) % 2}")
    sys.exit(0)

# hub: the tiles and their phases
tile_modules = read_netlist(arguments.tile_netlist)
if "sth_hub" not in modules or "sth_tile" not in tile_modules:
    fail("no module sth_hub or sth_tile in the netlists given")
tile_ports = Module("sth_tile")
tile_ports.ports = tile_modules["sth_tile"].ports
tile_ports.widths = {name: tile_modules["sth_tile"].widths[name] for name in tile_ports.ports}
level = Level(modules["sth_hub"], cell_outputs, {"sth_tile": tile_ports}, "test_so")
phases = {}
for instance, master in level.cells.items():
    if master in level.macros:
        if not TILE.match(instance):
            fail(f"tile instance {instance} has no number")
        number = int(TILE.match(instance).group(1))
        phases[instance] = phase_of(level.source(level.pin(instance, "clk_scan")), f"{instance}.clk_scan")
        if phases[instance] != (number + 1) % 4:
            fail(f"{instance} is on test_ph{phases[instance]}, not test_ph{(number + 1) % 4}")
tiles = sorted(phases, key=lambda instance: int(TILE.match(instance).group(1)))
if not tiles:
    fail(f"{arguments.netlist}: no tile instances")

# the top's chains, each from the last tile's second chain of its channel to test_so
top = trace_level(level, lambda chain: level.pin(tiles[-1], "scan_out", 2 * chain + 1), table,
                  lambda chain: ("port", ("test_so", chain)))
for chain, rows in top.items():
    phase = phase_of(chain_clock(level, chain, rows), f"top chain {chain}")
    if phase != 0:
        fail(f"top chain {chain} is on test_ph{phase}, not test_ph0")

# the tile's description
tile_chains = {}
try:
    with open(arguments.tile_description) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
except OSError as error:
    fail(f"cannot read {arguments.tile_description}: {error.strerror}")
if not lines or not lines[0].startswith("chain\tposition\t"):
    fail(f"{arguments.tile_description}: not a chain description")
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 7:
        fail(f"{arguments.tile_description}: cannot read {line!r}")
    tile_chains.setdefault(int(fields[0]), []).append(
        {"instance": fields[2], "master": fields[3], "kind": fields[4], "inversion": int(fields[5])})

# channels from test_si to test_so
channels = {}
for channel in sorted(top):
    rows = []
    segments = []
    inversion = 0
    net = input_port(level, "test_si")(channel)
    while True:
        sinks = level.forward(net)
        where = rows[-1]["instance"] if rows else "the input"
        if len(sinks) != 1:
            fail(f"channel {channel}: {display(net)} after {where} reaches {len(sinks)} scan inputs")
        (owner, key), path = sinks[0]
        if owner == "port":
            fail(f"channel {channel}: {display(net)} after {where} reaches {display(key)} without the top's chain")
        if level.cells[owner] not in level.macros:
            break
        number = key[1] if key[0] == "scan_in" else -1
        if number not in tile_chains:
            fail(f"channel {channel} reaches {owner}/{display(key)}")
        segments.append((owner, number))
        for row in tile_chains[number][:-1]:
            rows.append(dict(row, instance=f"{owner}/{row['instance']}", phase=phases[owner],
                             inversion=row["inversion"] ^ inversion ^ path))
            inversion = path = 0
        inversion = tile_chains[number][-1]["inversion"]
        net = level.pin(owner, "scan_out", number)

    # the top's trace starts at this same net, so its first row holds the path from the tile pin
    if net != level.pin(tiles[-1], "scan_out", 2 * channel + 1) or owner != top[channel][0]["instance"]:
        fail(f"channel {channel}: {display(net)} after {where} reaches {owner}, "
             f"not the head of top chain {channel}")
    segments.append(("top", channel))
    for row in top[channel][:-1]:
        rows.append(dict(row, phase=0, inversion=row["inversion"] ^ inversion))
        inversion = 0
    rows.append(dict(top[channel][-1], phase=0))

    planned = [(instance, 2 * channel + half) for instance in tiles for half in (0, 1)] + [("top", channel)]
    if segments != planned:
        fail(f"channel {channel} runs through {segments}, the plan through {planned}")

    # A lockup on phase a shows its chain's last bit from 5 ns after the edge of a that launched it. The flop
    # after it takes the bit at the first edge of its phase b from then on: one cycle later when b comes
    # after a in the same cycle, two (one bit held) when b = 0 follows a = 3. The tester strobes test_so
    # on test_ph0.
    bit = 0
    parity = 0
    for index, row in enumerate(rows):
        parity ^= row["inversion"]
        row["parity"] = int(parity)
        row["inversion"] = int(row["inversion"])
        if row["kind"] == "lockup":
            opens = row["phase"] * 2500 + 5000
            edge = rows[index + 1]["phase"] * 2500
            cycle = (opens - edge + 9999) // 10000
            if cycle * 10000 + edge == opens:
                fail(f"channel {channel}: {rows[index + 1]['instance']} samples {row['instance']} as it opens")
            held = cycle - 1
            if held < 0:
                fail(f"channel {channel}: {row['instance']} passes its bit on within the cycle")
            row["bit"] = bit if held else "-"
            bit += held
        else:
            row["bit"] = bit
            bit += row["kind"] == "flop"
    channels[channel] = rows

write_level(arguments.out_chains, [arguments.netlist, arguments.table], top,
            f"the tile pin that feeds it ({tiles[-1]}/scan_out[2 chain + 1])", "that tile pin")
write_description(arguments.out_channels, [arguments.netlist, arguments.table, arguments.tile_description],
                  """One row a scan element of each scan channel of sth_hub, in shift order from test_si[channel]
    to test_so[channel]: chains 2 channel and 2 channel + 1 of each tile in stream order, then the top's chain.
    Columns: channel; bit, the shift stage that holds the bit, 0 at test_si, or - for a lockup that only holds
    its chain's last bit through its phase's high half; instance, tile cells under their tile instance
    (u_tile3/...); master cell; kind, flop, lockup or end (test_so); phase, the test phase that clocks the element
    (the tester's test_ph0 for the end); inversion, 1 when the segment from the previous row's output through the
    buffers, inverters and tile pins between them and through the cell itself inverts; parity, the inversion from
    test_si to that row's output. A lockup of phase 3 that feeds a flop of phase 0 holds one bit of its own and has
    a bit number. The end row's bit is the channel's length in shifts, and its parity that of the channel.""",
                  ["channel", "bit", "instance", "master", "kind", "phase", "inversion", "parity"],
                  [dict(row, channel=channel) for channel, rows in channels.items() for row in rows])

for chain, rows in top.items():
    print(f"top chain {chain}: {len(rows) - 2} flops, {rows[-2]['instance']}, "
          f"parity {sum(row['inversion'] for row in rows) % 2}")
for channel, rows in channels.items():
    held = [row["instance"] for row in rows if row["kind"] == "lockup" and row["bit"] != "-"]
    print(f"channel {channel}: {rows[-1]['bit']} shifts, {sum(row['kind'] == 'flop' for row in rows)} flops, "
          f"bits held at {', '.join(held) or 'no lockup'}, parity {rows[-1]['parity']}")
