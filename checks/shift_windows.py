#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

PHASES = 4
WINDOW_NS = 2.5
TILES = 8
# tile j shifts on test_ph((j + 1) mod 4), and the sign-off measures the tile as u_tile0
TILE_PHASE = [(tile + 1) % PHASES for tile in range(TILES)]
MEASURED_TILE = 0
LEVELS = {"hub": "signoff/sth_hub.toml", "tile": "signoff/sth_tile.toml"}


class Unreadable(Exception):
    pass


# The scan shift is the first unbroken train of test_ph0 rises, one a period, with test_mode and test_scan_en high.
# The bench goes on to other test-mode checks after it, which the power run counts too.
def shift_train(log):
    if "BENCH PASS" not in log:
        raise Unreadable("the phase probe did not pass")
    train = []
    for time, controls in re.findall(r"^PHASE ph0_rise ([\d.]+) ([01x]{2})$", log, re.M):
        time = float(time)
        if controls == "11" and (not train or abs(time - train[-1] - PHASES * WINDOW_NS) < 1e-6):
            train.append(time)
        elif len(train) > 2:
            break
        else:
            train = [time] if controls == "11" else []
    if len(train) < 3:
        raise Unreadable("the phase probe shows no train of test_ph0 rises in shift mode")
    return train


def write_configs(arguments):
    try:
        train = shift_train(Path(arguments.phase_log).read_text())
    except (OSError, Unreadable) as error:
        print(f"shift-windows FAIL: {error}")
        return 1

    # one shift period from the middle of the train
    start = train[(len(train) - 1) // 2]

    # The activity comes from a run without cell delays, so each window is centred on its phase's edge and takes
    # every transition that the edge causes.
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = ["window\tphase_edge_ns\tfrom_ns\tto_ns"]
    for window in range(PHASES):
        edge = start + window * WINDOW_NS
        low, high = edge - WINDOW_NS / 2, edge + WINDOW_NS / 2
        rows.append(f"{window}\t{edge:.3f}\t{low:.3f}\t{high:.3f}")
        for level, config in LEVELS.items():
            text = (f'include = ["{config}"]\nname = "sth_{level}"\n\n'
                    f"[power]\nfrom_ns = {low:.3f}\nto_ns = {high:.3f}\n")
            (out / f"{level}_w{window}.toml").write_text(text)
    (out / "windows.tsv").write_text("\n".join(rows) + "\n")
    print(f"shift-windows: period from test_ph0 at {start:.3f} ns, in the scan shift from {train[0]:.3f} to "
          f"{train[-1]:.3f} ns")
    return 0


def read_run(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise Unreadable(f"{path}: power is {power.get('status')!r}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Unreadable(f"{path}: no {name}")
    if abs(figures["workload_ns"] - WINDOW_NS) > 1e-6:
        raise Unreadable(f"{path}: power counted over {figures['workload_ns']} ns, not a {WINDOW_NS} ns window")
    return figures


def tabulate(arguments):
    out = Path(arguments.out)
    top, tile = [], []
    try:
        for window in range(PHASES):
            hub = read_run(out / f"hub_w{window}")
            top.append(hub["power_mw"] - hub["macro_power_mw"])
            tile.append(read_run(out / f"tile_w{window}")["power_mw"])
    except Unreadable as error:
        print(f"shift-windows FAIL: {error}")
        return 1

    # Every tile is taken at the measured tile's power at the same distance from its own phase edge.
    hub = []
    for window in range(PHASES):
        tiles = sum(tile[(window - TILE_PHASE[index] + TILE_PHASE[MEASURED_TILE]) % PHASES] for index in range(TILES))
        hub.append(top[window] + tiles)
    single = [top[window] + TILES * tile[window] for window in range(PHASES)]

    rows = ["window\ttop_mw\ttile_mw\thub_mw\tone_phase_mw"]
    for window in range(PHASES):
        rows.append(f"test_ph{window}\t{top[window]:.3f}\t{tile[window]:.3f}\t{hub[window]:.3f}\t{single[window]:.3f}")
    (out / "shift_windows.tsv").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))

    # The top's flops shift on test_ph0 and the measured tile's on its own phase, so each level's busiest window
    # shows that the windows sit where the phases are.
    problems = []
    if top.index(max(top)) != 0:
        problems.append(f"the top is busiest in window {top.index(max(top))}, not at test_ph0")
    if tile.index(max(tile)) != TILE_PHASE[MEASURED_TILE]:
        problems.append(f"the tile is busiest in window {tile.index(max(tile))}, not at its own phase")
    if problems:
        print(f"shift-windows FAIL: {'; '.join(problems)}")
        return 1
    peak = hub.index(max(hub))
    mean = sum(hub) / PHASES
    print(f"shift-windows PASS: peak test_ph{peak} {hub[peak]:.3f} mW, period mean {mean:.3f} mW, "
          f"peak over mean {hub[peak] / mean:.3f}; on one phase {max(single):.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description="shift power of the hub in each phase window")
    commands = parser.add_subparsers(dest="command", required=True)
    configs = commands.add_parser("configs", help="one configuration for each level and window")
    configs.add_argument("phase_log")
    configs.add_argument("out")
    table = commands.add_parser("table", help="the hub's power in each window, from the sign-off reports")
    table.add_argument("out")
    arguments = parser.parse_args()
    return write_configs(arguments) if arguments.command == "configs" else tabulate(arguments)


if __name__ == "__main__":
    sys.exit(main())
