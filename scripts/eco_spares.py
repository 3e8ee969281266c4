#!/usr/bin/env python3
"""Free spare groups of a released spare map, nearest to the cells that an ECO
connects to, with the distance from each group's centre to each cell."""
import argparse
import csv
import sys
from pathlib import Path

from layout_files import Design, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="the released spare map (CSV)")
parser.add_argument("--def", dest="def_file", required=True, help="the released routed DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--anchor", action="append", required=True,
                    help="LABEL=INSTANCE[,INSTANCE...]: cells that one group connects to")
parser.add_argument("--cells", default="sg13g2_sdfrbpq_1 sg13g2_inv_2",
                    help="masters that the group must still have free")
parser.add_argument("--show", type=int, default=4)
args = parser.parse_args()

missing = [name for name in [args.map, args.def_file] + args.lef if not Path(name).is_file()]
if missing:
    sys.exit(f"eco_spares: missing {' '.join(missing)}")
macros, _ = read_lef(args.lef)
design = Design(args.def_file)

groups = {}
with open(args.map) as handle:
    for row in csv.DictReader(handle):
        group = groups.setdefault(int(row["group"]), {"cells": [], "free": set()})
        group["cells"].append((float(row["x"]), float(row["y"])))
        if row["state"] == "free":
            group["free"].add(row["master"])
if not groups:
    sys.exit(f"eco_spares: {args.map} lists no group")
needed = set(args.cells.split())

for anchor in args.anchor:
    label, _, names = anchor.partition("=")
    points = []
    for name in names.split(","):
        if name not in design.components:
            sys.exit(f"eco_spares: no instance {name} in {args.def_file}")
        x0, y0, x1, y1 = design.box(name, macros)
        points.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    ranked = []
    for index, group in groups.items():
        if not needed <= group["free"]:
            continue
        cx = sum(x for x, _ in group["cells"]) / len(group["cells"])
        cy = sum(y for _, y in group["cells"]) / len(group["cells"])
        distances = [abs(cx - x) + abs(cy - y) for _, x, y in points]
        ranked.append((max(distances), sum(distances), index, cx, cy, distances))
    ranked.sort()
    print(f"{label}: groups with free {' '.join(sorted(needed))}, by the farthest of "
          f"{' '.join(name for name, _, _ in points)} (Manhattan, um)")
    for worst, total, index, cx, cy, distances in ranked[:args.show]:
        print(f"  group {index:3d} at {cx:7.1f} {cy:7.1f}: farthest {worst:6.1f}, "
              + " ".join(f"{d:6.1f}" for d in distances))
