import argparse
import csv
import math
import sys

COLUMNS = ["mode", "corner", "setup_ns", "hold_ns", "failing", "crossing_setup_ns", "crossing_hold_ns"]
SLACKS = {"setup_ns": "setup", "hold_ns": "hold", "crossing_setup_ns": "crossing setup",
          "crossing_hold_ns": "crossing hold"}
MODES = ["func", "shift"]


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
        return list(reader)


def judge(rows, corners):
    problems = []
    found = {}
    for row in rows:
        key = (row["mode"], row["corner"])
        if key in found:
            problems.append(f"{' '.join(key)} is in the table twice")
        found[key] = row

    for corner in corners:
        for mode in MODES:
            row = found.get((mode, corner))
            if row is None:
                problems.append(f"no row for {mode} {corner}")
                continue
            for column, label in SLACKS.items():
                try:
                    slack = float(row[column])
                except (TypeError, ValueError):
                    problems.append(f"{mode} {corner} {label} is {row[column]!r}")
                    continue
                # a slack under 0.5 ps short reads -0.000, which is still a miss
                if math.copysign(1.0, slack) < 0:
                    problems.append(f"{mode} {corner} {label} {row[column]} ns")
            try:
                failing = int(row["failing"])
            except (TypeError, ValueError):
                problems.append(f"{mode} {corner} failing is {row['failing']!r}")
                continue
            if failing:
                problems.append(f"{mode} {corner} {failing} failing endpoints")
    return problems


def main():
    parser = argparse.ArgumentParser(description="judge the flat timing table")
    parser.add_argument("table")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    try:
        rows = read_rows(arguments.table)
    except (OSError, ValueError) as error:
        print(f"flat-timing FAIL: {error}")
        return 1
    problems = judge(rows, arguments.corners)
    if problems:
        print(f"flat-timing FAIL: {'; '.join(problems)}")
        return 1
    print("flat-timing PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
