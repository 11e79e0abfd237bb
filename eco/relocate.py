#!/usr/bin/env python3
import json
import pathlib
import sys

# the copy's design files name its own sources, counted from the project's root
root = pathlib.Path(sys.argv[1])
copied = {"rtl", "model", "tb"}


def moved(path):
    return str(root / path) if pathlib.Path(path).parts[0] in copied else path


for design in sorted((root / "designs").glob("*.json")):
    data = json.loads(design.read_text())
    data["files"] = [moved(path) for path in data["files"]]
    data["model"] = moved(data["model"])
    if data.get("bench"):
        data["bench"]["files"] = [moved(path) for path in data["bench"]["files"]]
    design.write_text(json.dumps(data, indent=2) + "\n")
    print(f"relocated {design}")
