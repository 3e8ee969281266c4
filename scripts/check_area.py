#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from layout_files import Design, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("measure", choices=["utilization", "decap"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--target", type=float, default=53.0, help="utilization in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
parser.add_argument("--decap-share", type=float, default=8.0, help="least decap in percent of cell area")
args = parser.parse_args()
label = args.measure.upper()


def verdict(ok, text):
    print(f"{label} {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


missing = [name for name in [args.def_file] + args.lef if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")
try:
    macros, sites = read_lef(args.lef)
    design = Design(args.def_file)
    rows = design.row_boxes(sites)
except (ValueError, IndexError) as error:
    verdict(False, f"cannot run: {error}")
if not rows:
    verdict(False, "cannot run: the DEF has no rows")

# AREAS
# Decap is sg13g2_decap_*, fill is sg13g2_fill_*; both are spacers in the
# cell LEF. Taps would count as neither, but IHP has none. Cells count by
# their LEF size, macros by theirs.
cell_area = decap_area = fill_area = macro_area = 0.0
counts = {"cells": 0, "decap": 0, "fill": 0, "macros": 0}
unknown = set()
for name, (master, location) in design.components.items():
    if master not in macros:
        unknown.add(master)
        continue
    macro = macros[master]
    area = macro.width * macro.height
    if macro.kind.startswith("BLOCK"):
        macro_area += area
        counts["macros"] += 1
    elif not macro.kind.startswith("CORE"):
        continue
    elif master.startswith("sg13g2_decap_"):
        decap_area += area
        counts["decap"] += 1
    elif master.startswith("sg13g2_fill_") or "WELLTAP" in macro.kind:
        fill_area += area
        counts["fill"] += 1
    else:
        cell_area += area
        counts["cells"] += 1
if unknown:
    verdict(False, f"cannot run: masters in no LEF: {' '.join(sorted(unknown)[:5])}")
if counts["cells"] == 0:
    verdict(False, "cannot run: no standard cells in the DEF")

# The core is the bounding box of the rows, as the database derives it.
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
core_area = (core[2] - core[0]) * (core[3] - core[1])

if args.measure == "utilization":
    percent = 100.0 * (cell_area + macro_area) / core_area
    ok = abs(percent - args.target) <= args.tolerance
    verdict(ok, f"{percent:.2f}% against {args.target:.0f} +-{args.tolerance:g}: {counts['cells']} cells "
                f"{cell_area:.0f} um2 and {counts['macros']} macros {macro_area:.0f} um2 over a core of "
                f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
share = 100.0 * decap_area / cell_area
verdict(share >= args.decap_share,
        f"{share:.2f}% of the standard-cell area against {args.decap_share:g}% at least: {counts['decap']} decap "
        f"cells {decap_area:.0f} um2, cells {cell_area:.0f} um2")
