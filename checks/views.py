#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

CHECK_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
EDGE_TYPES = ("rising_edge", "falling_edge")
SDC_PORTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_ports.tcl")


class Unreadable(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise Unreadable(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(found.group(1)):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        raise Unreadable(f"{path}: module {top} declares no ports")

    # inputs that no cell reads have no arcs to ask for
    body = declaration.sub(" ", found.group(1).split(";", 1)[1])
    buses = {}
    for bit in ports:
        buses.setdefault(bit.split("[")[0], []).append(bit)
    read = set()
    for name, index in set(re.findall(r"(?<![\w.$])([A-Za-z_][\w$]*)\s*(\[\d+\])?", body)):
        read.update([name + index] if index else buses.get(name, [name]))
    unread = {bit for bit, direction in ports.items() if direction == "input" and bit not in read}
    return ports, unread


def lef_pins(path, top):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path}: no MACRO {top}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise Unreadable(f"{path}: MACRO {top} has no signal pins")
    return pins


# Liberty as nested groups: [kind, argument, attributes, children]
LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?: \((?P<args>[^)]*)\)\s*(?:(?P<open>\{)|;)
        | :\s*(?P<value>"[^"]*"|[^;]*?)\s*;
      )
    )""", re.X)


def liberty_tree(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = ["", "", {}, []]
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}: cannot read line {line}: {text[position:position + 60].strip()!r}")
        position = token.end()
        if token.group("close"):
            if len(stack) == 1:
                raise Unreadable(f"{path}: a group closes twice")
            stack.pop()
        elif token.group("open"):
            group = [token.group("name"), token.group("args").strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group("value") is not None:
            stack[-1][2][token.group("name")] = token.group("value").strip('"')
        else:
            stack[-1][2].setdefault(token.group("name"), token.group("args"))
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(path, top):
    tree = liberty_tree(path)
    cells = [cell for library in tree[3] for cell in library[3] if cell[0] == "cell" and cell[1] == top]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}, one expected")
    pins = {}

    def add(group, inherited):
        direction = group[2].get("direction", inherited)
        arcs = [(timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"))
                for timing in group[3] if timing[0] == "timing"]
        pins[group[1]] = {"direction": direction, "clock": group[2].get("clock") == "true", "arcs": arcs}

    for group in cells[0][3]:
        if group[0] == "pin":
            add(group, None)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    add(member, group[2].get("direction"))
    if not pins:
        raise Unreadable(f"{path}: cell {top} has no pins")
    return pins


# the [[allow]] entries of a configuration and of the files it includes; an include named by a variable is a
# workload's power file, which allows nothing
def allowed_entries(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    entries = list(data.get("allow", []))
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if "$" not in name:
            entries += allowed_entries(name)
    return entries


def mode_ports(sdc, ports, unread):
    with tempfile.NamedTemporaryFile("w", suffix=".ports") as port_file:
        port_file.write("".join(f"{name} {direction}\n" for name, direction in sorted(ports.items())))
        port_file.flush()
        run = subprocess.run(["tclsh", SDC_PORTS, port_file.name, sdc], capture_output=True, text=True)
    if run.returncode:
        raise Unreadable(f"{sdc}: {run.stderr.strip().splitlines()[0] if run.stderr.strip() else 'tclsh failed'}")
    roots, inputs, outputs, constant, generated = {}, {}, {}, set(), {}
    false = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            roots[words[1]] = words[2]
        elif words[0] in ("input", "output"):
            (inputs if words[0] == "input" else outputs).setdefault(words[1], set()).add(words[2])
        elif words[0] == "false":
            kinds = {"setup", "hold"} if words[1] == "both" else {words[1]}
            false.setdefault(words[3], set()).update(kinds)
        elif words[0] == "constant":
            constant.add(words[1])
        elif words[0] == "generated":
            generated[words[1]] = words[2]
        else:
            raise Unreadable(f"{sdc}: cannot read {line!r}")
    clock_ports = set(roots.values())
    needs = {}
    for port, clocks in inputs.items():
        kinds = {"setup", "hold"} - false.get(port, set())
        if port in constant or port in clock_ports or port in unread or not kinds:
            continue
        needs[port] = ("input", kinds, {roots[clock] for clock in clocks})
    for port, clocks in outputs.items():
        kinds = {"setup", "hold"} - false.get(port, set())
        if port in constant or port in generated or not kinds:
            continue
        needs[port] = ("output", kinds, {roots[clock] for clock in clocks})
    return needs, (clock_ports - constant) | set(generated)


def compare_pins(label, pins, ports):
    problems = []
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"{label}: no pin {name}")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        direction = pins[name]["direction"] if isinstance(pins[name], dict) else pins[name]
        if direction != ports[name]:
            problems.append(f"{label}: pin {name} is {direction}, the netlist's port {ports[name]}")
    return problems


def judge_arcs(label, pins, mode, needs, clock_ports):
    problems = []
    for port in sorted(clock_ports):
        pin = pins.get(port)
        if pin is None:
            continue
        if not pin["clock"]:
            problems.append(f"{label}: {mode} clock {port} is not a clock pin")
        if pin["direction"] == "input" and not any(kind.endswith("clock_tree_path") for _, kind in pin["arcs"]):
            problems.append(f"{label}: {mode} clock {port} has no clock tree arc")
    for port, (role, kinds, roots) in sorted(needs.items()):
        pin = pins.get(port)
        if pin is None:
            continue
        arcs = [(related, kind) for related, kind in pin["arcs"] if related in roots]
        if role == "input":
            for kind in sorted(kinds):
                if not any(arc in CHECK_TYPES[kind] for _, arc in arcs):
                    problems.append(f"{label}: {mode} input {port} has no {kind} arc to {' or '.join(sorted(roots))}")
        elif not any(arc in EDGE_TYPES for _, arc in arcs):
            problems.append(f"{label}: {mode} output {port} has no arc from {' or '.join(sorted(roots))}")
    return problems


def spare_instances(path, top):
    """The netlist's cells named spare_*: master and pin connections."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise Unreadable(f"{path}: no module {top}")
    body = found.group(1)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(spare_\S+)\s*\((.*?)\);", body, re.M | re.S):
        cells[name] = (master, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)))
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", body, re.M))
    nets = {net.lstrip("\\") for net in nets}
    return cells, nets


def judge_spares(path, netlist, top):
    """The hand-off's spare list read back against the netlist: every listed spare is a cell of that master whose
    connected pins are on its tie nets (ties drive them), every spare cell of the netlist is listed, and every
    leaf net that the list names is a net of the netlist."""
    cells, nets = spare_instances(netlist, top)
    label = os.path.basename(path)
    lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    if not lines:
        raise Unreadable(f"{path}: empty")
    header = lines[0].split("\t")
    for column in ("instance", "master", "tie_net"):
        if column not in header:
            raise Unreadable(f"{path}: no column {column}")
    leaves = [index for index, column in enumerate(header) if column.startswith("leaf_")]
    if not leaves:
        raise Unreadable(f"{path}: no leaf column")
    problems = []
    listed = set()
    for number, line in enumerate(lines[1:], 2):
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, {len(header)} expected")
        name = row["instance"]
        listed.add(name)
        if name not in cells:
            problems.append(f"{label}: {name} is no cell of the netlist")
            continue
        master, pins = cells[name]
        if master != row["master"]:
            problems.append(f"{label}: {name} is {master} in the netlist, {row['master']} in the list")
        ties = set(row["tie_net"].split(","))
        for pin, net in pins.items():
            if net and net not in ties:
                problems.append(f"{label}: {name}/{pin} is on {net}, not on its tie net {row['tie_net']}")
        for index in leaves:
            net = line.split("\t")[index].split(" ")[0]
            if net not in nets:
                problems.append(f"{label}: {name}'s {header[index]} {net} is no net of the netlist")
    for name in sorted(set(cells) - listed):
        problems.append(f"{label}: the netlist's {name} is not listed")
    return problems, len(listed), len(leaves)


def main():
    parser = argparse.ArgumentParser(description="reads a level's hand-off views back against its netlist and modes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--signoff", help="sign-off configuration, whose unread inputs need no arcs")
    parser.add_argument("--spares", help="the level's spare list (release 1.3), read back against the netlist")
    options = parser.parse_args()

    problems = []
    try:
        ports, unread = netlist_ports(options.netlist, options.top)
        if options.signoff:
            for entry in allowed_entries(options.signoff):
                if entry.get("what") == "unread_input":
                    for pattern in entry["names"]:
                        pattern = pattern.replace("[", "[[]")
                        unread.update(port for port in ports if fnmatch.fnmatchcase(port, pattern))
        problems += compare_pins(os.path.basename(options.lef), lef_pins(options.lef, options.top), ports)
        modes = {}
        for entry in options.sdc:
            mode, _, path = entry.partition("=")
            modes[mode] = mode_ports(path, ports, unread)
            if not modes[mode][0] or not modes[mode][1]:
                raise Unreadable(f"{path}: no clock or no clocked port found for {mode} mode")
        counted = {mode: len(needs) for mode, (needs, _) in modes.items()}
        for entry in options.lib:
            corner, _, path = entry.partition("=")
            label = f"{os.path.basename(path)} ({corner})"
            pins = liberty_pins(path, options.top)
            problems += compare_pins(label, pins, ports)
            for mode, (needs, clock_ports) in modes.items():
                problems += judge_arcs(label, pins, mode, needs, clock_ports)
        spares = ""
        if options.spares:
            found, count, clocks = judge_spares(options.spares, options.netlist, options.top)
            problems += found
            spares = f", {count} spare cells with the leaves of {clocks} clocks"
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"views FAIL: {error}")
        return 1

    if problems:
        for problem in problems[:40]:
            print(f"views FAIL: {problem}")
        if len(problems) > 40:
            print(f"views FAIL: {len(problems) - 40} more")
        return 1
    clocked = ", ".join(f"{count} clocked ports in {mode}" for mode, count in counted.items())
    print(f"views PASS: {options.top}, {len(ports)} ports in LEF and {len(options.lib)} corners, {clocked}, "
          f"unread inputs {len(unread)}{spares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
