#!/usr/bin/env python3
"""Bad input of the spare check: a copy of a level's final DEF and spare list without one cluster's cells.

    spare_cluster_removed.py CLUSTER DEF LIST OUTDIR   writes OUTDIR/final.def and OUTDIR/spares.tsv
"""
import os
import re
import sys

cluster, def_path, list_path, out = sys.argv[1:]
prefix = f"spare_{cluster}_"
text = open(def_path).read()
match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
entries = match.group(2).split(";")
kept = [entry for entry in entries if not re.match(rf"\s*-\s+{re.escape(prefix)}", entry)]
removed = len(entries) - len(kept)
if not removed:
    sys.exit(f"no cell of cluster {cluster} in {def_path}")
section = f"COMPONENTS {int(match.group(1)) - removed} ;" + ";".join(kept)
text = text[:match.start()] + section + text[match.end() - len("END COMPONENTS"):]
# the cluster's pins leave the nets too
text = re.sub(rf"\(\s*{re.escape(prefix)}\S+\s+\S+\s*\)", "", text)
open(os.path.join(out, "final.def"), "w").write(text)
lines = open(list_path).read().splitlines()
with open(os.path.join(out, "spares.tsv"), "w") as handle:
    handle.write("\n".join(line for line in lines if not line.startswith(prefix)) + "\n")
print(f"spare_cluster_removed: {removed} cells of cluster {cluster} removed")
