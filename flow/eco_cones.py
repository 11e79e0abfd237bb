#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DLH)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def function(master):
    match = re.match(r"^([A-Z0-9]+?)x", master)
    return match.group(1) if match else master


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path, outputs):
        self.insts = {}
        self.inputs = set()
        self.output_ports = set()
        self.driver = {}
        self.loads = {}
        current = None
        with open(path) as handle:
            for line in handle:
                port = PORT.match(line)
                if port and current is None:
                    kind, high, low, name = port.groups()
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.output_ports).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                    current = strip(match.group(2))
                    self.insts[current] = {"master": match.group(1), "pins": {}}
                    continue
                match = CONNECTION.match(line)
                if match and current is not None:
                    net = match.group(2).strip()
                    if net:
                        self.insts[current]["pins"][match.group(1)] = strip(net)
                    continue
                if line.strip() == ");":
                    current = None
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, inst in self.insts.items():
            out_pins = outputs.get(inst["master"])
            if out_pins is None:
                sys.exit(f"FAIL no LEF macro {inst['master']} for {name}")
            inst["outputs"] = sorted(p for p in inst["pins"] if p in out_pins)
            for pin, net in inst["pins"].items():
                if pin in out_pins:
                    if net in self.driver:
                        sys.exit(f"FAIL net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cache = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.insts[name]["master"]))

    # a structural signature of the logic behind a net, down to ports, registers and constants; buffers and
    # drive strengths and thresholds do not count
    def signature(self, net):
        if net in self.cache:
            return self.cache[net]
        driver = self.driver.get(net)
        if driver is None:
            text = "undriven"
        elif driver[0] == "port":
            text = f"port {driver[1]}"
        else:
            name, pin = driver
            inst = self.insts[name]
            master = inst["master"]
            if self.sequential(name):
                text = f"reg {name} {pin}"
            elif TIE.match(master):
                text = f"const {master[3:5]}"
            elif function(master) == "BUF":
                text = self.signature(inst["pins"]["A"])
            else:
                inputs = sorted((p, self.signature(n)) for p, n in inst["pins"].items() if p not in inst["outputs"])
                text = f"{function(master)} {pin} " + " ".join(f"{p}={s}" for p, s in inputs)
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.cache[net] = digest
        return digest

    # every net's value over random patterns, from the same random values of each port and register output by
    # name in both netlists
    def simulate(self, functions, width):
        mask = (1 << width) - 1
        values = {}

        def leaf(key):
            return random.Random(key).getrandbits(width)

        for name in self.inputs:
            values[name] = leaf(f"port {name}")
        for net in self.loads:
            if net not in self.driver:
                values[net] = leaf(f"undriven {net}")
        order = []
        for name, inst in self.insts.items():
            if self.sequential(name):
                for pin in inst["outputs"]:
                    net = inst["pins"][pin]
                    values[net] = leaf(f"reg {name} {pin}")
            else:
                order.append(name)
        pending = {name: [n for p, n in self.insts[name]["pins"].items() if p not in self.insts[name]["outputs"]]
                   for name in order}
        while pending:
            progress = False
            for name in list(pending):
                if any(net not in values for net in pending[name]):
                    continue
                inst = self.insts[name]
                master = inst["master"]
                scope = {p: values[n] for p, n in inst["pins"].items() if p not in inst["outputs"]}
                for pin in inst["outputs"]:
                    if TIE.match(master):
                        value = mask if master.startswith("TIEHI") else 0
                    else:
                        code = functions.get(master, {}).get(pin)
                        if code is None:
                            sys.exit(f"FAIL no Liberty function for {master}/{pin}")
                        value = eval(code, {}, scope) & mask
                    values[inst["pins"][pin]] = value
                del pending[name]
                progress = True
            if not progress:
                sys.exit(f"FAIL a combinational loop or undriven net among {len(pending)} cells")
        return values

    def support(self, net):
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                leaves.add(f"undriven {current}")
            elif driver[0] == "port":
                leaves.add(f"port {driver[1]}")
            elif self.sequential(driver[0]):
                leaves.add(f"reg {driver[0]} {driver[1]}")
            else:
                inst = self.insts[driver[0]]
                stack.extend(n for p, n in inst["pins"].items() if p not in inst["outputs"])
        return leaves

    def cone(self, nets):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or self.sequential(driver[0]):
                continue
            name = driver[0]
            cells.add(name)
            inst = self.insts[name]
            stack.extend(n for p, n in inst["pins"].items() if p not in inst["outputs"])
        return cells


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--patterns", type=int, default=16384, help="random patterns for the compare by value")
args = parser.parse_args()

outputs = read_lef_outputs(args.lef)
old = Netlist(args.old, outputs)
new = Netlist(args.new, outputs)

# Synthesis may build an unchanged function another way from a changed RTL, so logic whose structure differs is
# compared by what it reads and by value over random patterns.
functions = read_liberty_functions(args.liberty)
width = args.patterns
old_values = old.simulate(functions, width)
new_values = new.simulate(functions, width)


# A net is taken as unchanged when its structure is, or when it reads the same ports and registers and gives the
# same values. A changed function that the patterns miss is left to the equivalence checks of the result.
def same(old_net, new_net):
    if old_net is None or new_net is None:
        return False
    if old.signature(old_net) == new.signature(new_net):
        return True
    if old.support(old_net) != new.support(new_net):
        return False
    return old_values.get(old_net) == new_values.get(new_net)


# registers that are new, or whose inputs or clock differ
added = []
changed = []
removed = sorted(name for name in old.insts if old.sequential(name) and name not in new.insts)
for name in sorted(new.insts):
    if not new.sequential(name):
        continue
    inst = new.insts[name]
    if name not in old.insts:
        added.append(name)
        continue
    before = old.insts[name]
    if function(before["master"]) != function(inst["master"]):
        sys.exit(f"FAIL register {name} changes from {before['master']} to {inst['master']}")
    for pin, net in inst["pins"].items():
        if pin in inst["outputs"]:
            continue
        other = before["pins"].get(pin)
        if pin == "CLK":
            differs = other is None or old.signature(other) != new.signature(net)
        else:
            differs = not same(other, net)
        if differs:
            changed.append(name)
            break
if removed:
    sys.exit(f"FAIL registers removed by the change: {' '.join(removed)}")
# outputs whose logic changes are driven again by a copied gate
outputs = []
for port in sorted(new.output_ports):
    if port not in old.output_ports:
        sys.exit(f"FAIL output {port} is new, which the patch does not handle")
    if same(port, port):
        continue
    driver = new.driver.get(port)
    if driver is None or driver[0] == "port" or new.sequential(driver[0]):
        sys.exit(f"FAIL the logic of output {port} changes with no gate to drive it")
    outputs.append(port)

# the combinational cones to copy: every input of a new or changed register, except the clock pins, which
# take the existing tree
roots = []
for name in added + changed:
    inst = new.insts[name]
    for pin, net in inst["pins"].items():
        if pin not in inst["outputs"] and pin != "CLK":
            roots.append(net)
roots.extend(outputs)
cells = sorted(new.cone(roots))


def leaf(net):
    driver = new.driver.get(net)
    if driver is None:
        sys.exit(f"FAIL undriven net {net} in the new netlist")
    if driver[0] == "port":
        return {"port": driver[1]}
    name, pin = driver
    if new.sequential(name):
        return {"register": name, "pin": pin}
    return {"net": net}


def clock(name):
    net = new.insts[name]["pins"].get("CLK")
    driver = new.driver.get(net)
    if driver and driver[0] != "port" and driver[0] in added and new.insts[driver[0]]["master"].startswith("ICG"):
        return {"gate": driver[0]}
    signature = new.signature(net)
    peers = [other for other in old.insts if old.sequential(other) and "CLK" in old.insts[other]["pins"]
             and old.signature(old.insts[other]["pins"]["CLK"]) == signature]
    gates = [other for other in peers if old.insts[other]["master"].startswith("ICG")]
    if new.insts[name]["master"].startswith("ICG") and gates:
        peers = gates
    else:
        peers = [other for other in peers if not old.insts[other]["master"].startswith("ICG")]
    if not peers:
        sys.exit(f"FAIL no register of the routed design shares the clock of {name}")
    return {"peers": sorted(peers)}


patch = {"cells": [], "added": [], "changed": [], "removed_registers": removed}
for name in cells:
    inst = new.insts[name]
    patch["cells"].append({"name": name, "master": inst["master"],
                           "pins": {p: ({"net": n} if p in inst["outputs"] else leaf(n)) for p, n in inst["pins"].items()}})
for name in added:
    inst = new.insts[name]
    pins = {p: leaf(n) for p, n in inst["pins"].items() if p not in inst["outputs"] and p != "CLK"}
    patch["added"].append({"name": name, "master": inst["master"], "pins": pins, "clock": clock(name),
                           "outputs": {p: n for p, n in inst["pins"].items() if p in inst["outputs"]}})
for name in changed:
    inst = new.insts[name]
    pins = {p: leaf(n) for p, n in inst["pins"].items() if p not in inst["outputs"] and p != "CLK"
            and not same(old.insts[name]["pins"].get(p), n)}
    if old.signature(old.insts[name]["pins"]["CLK"]) != new.signature(inst["pins"]["CLK"]):
        sys.exit(f"FAIL the clock of {name} changes, which the patch does not handle")
    patch["changed"].append({"name": name, "pins": pins})
if outputs:
    patch["outputs"] = [{"port": port} for port in outputs]

# the patch as a Tcl dict, for the layout session
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(k)} {tcl(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\"):
        sys.exit(f"FAIL name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


with open(args.out, "w") as handle:
    handle.write("\n".join(f"{key} {tcl(value)}" for key, value in patch.items()) + "\n")
print(f"cones: {len(added)} registers added, {len(changed)} changed, {len(cells)} gates to copy"
      + (f", {len(outputs)} outputs driven again" if outputs else ""))
for name in changed:
    print(f"cones: changed {name}")
for name in added:
    print(f"cones: added {name} ({new.insts[name]['master']})")
